// ============================================================================
// sram_header.v : header TLB SRAM wrapper
// ============================================================================

module sram_header (
    input  wire           clk,
    input  wire           enable,
    input  wire           write,
    input  wire [6:0]     address,
    input  wire [53:0]    write_data,
    output wire [53:0]    read_data
);

    // bits 63:54 are written as zero
    wire [9:0] read_unused;

    fakeram7_128x64 u_ram (
        .rd_out  ({read_unused, read_data}),
        .addr_in (address),
        .we_in   (write),
        .wd_in   ({10'd0, write_data}),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
