// ============================================================================
// clock_gate.v : latch-based clock gate wrapper
// ============================================================================

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    // transparent while the clock is low
    always @(clk or enable or test_enable) begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
