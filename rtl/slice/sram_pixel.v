// ============================================================================
// sram_pixel.v : pixel TLB SRAM wrapper
// ============================================================================

module sram_pixel (
    input  wire           clk,
    input  wire           enable,
    input  wire           write,
    input  wire [5:0]     address,
    input  wire [219:0]   write_data,
    output wire [219:0]   read_data
);

    // bits 63:55 of each way are written as zero
    wire [255:0] ram_write_data;
    wire [255:0] ram_read_data;
    wire [35:0]  read_unused;

    assign ram_write_data = {
        9'd0, write_data[219:165],
        9'd0, write_data[164:110],
        9'd0, write_data[109:55],
        9'd0, write_data[54:0]
    };

    assign read_data = {
        ram_read_data[246:192],
        ram_read_data[182:128],
        ram_read_data[118:64],
        ram_read_data[54:0]
    };

    assign read_unused = {
        ram_read_data[255:247],
        ram_read_data[191:183],
        ram_read_data[127:119],
        ram_read_data[63:55]
    };

    fakeram7_64x256 u_ram (
        .rd_out  (ram_read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (ram_write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
