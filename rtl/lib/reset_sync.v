// ============================================================================
// reset_sync.v : asynchronous-assert, synchronous-release reset
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire rst_async_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // bypass in test mode so that scan controls the reset directly
    assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
