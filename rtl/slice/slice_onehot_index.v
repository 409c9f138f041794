// ============================================================================
// slice_onehot_index.v : one-hot vector to binary index
// ============================================================================

module slice_onehot_index #(
    parameter WIDTH       = 16,
    parameter INDEX_WIDTH = 4
) (
    input  wire [WIDTH-1:0]       onehot,
    output reg  [INDEX_WIDTH-1:0] index
);

    integer i;

    always @(*) begin
        index = {INDEX_WIDTH{1'b0}};
        for (i = 0; i < WIDTH; i = i + 1) begin
            index = index | ({INDEX_WIDTH{onehot[i]}} & i[INDEX_WIDTH-1:0]);
        end
    end

endmodule
