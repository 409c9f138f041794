// ============================================================================
// fakeram7_256x34.v : behavioural model, 256 words of 34 bits
// ============================================================================

module fakeram7_256x34 (
    output reg  [33:0]    rd_out,
    input  wire [7:0]     addr_in,
    input  wire           we_in,
    input  wire [33:0]    wd_in,
    input  wire           clk,
    input  wire           ce_in
);

    reg [33:0] mem [0:255];

    // read-first, output held while ce_in is low
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
