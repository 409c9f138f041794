// ============================================================================
// sram_comp.v : compression-state SRAM wrapper
// ============================================================================

module sram_comp (
    input  wire           clk,
    input  wire           enable,
    input  wire           write,
    input  wire [7:0]     address,
    input  wire [33:0]    write_data,
    output wire [33:0]    read_data
);

    fakeram7_256x34 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
