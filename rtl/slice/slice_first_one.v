// ============================================================================
// slice_first_one.v : lowest set bit as a one-hot vector
// ============================================================================

module slice_first_one #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant
);

    integer         distance;
    reg [WIDTH-1:0] prefix;

    // parallel prefix OR, bit i covers request bits i down to 0
    always @(*) begin
        prefix = request;
        for (distance = 1; distance < WIDTH; distance = distance * 2) begin
            prefix = prefix | (prefix << distance);
        end
    end

    assign grant = request & ~(prefix << 1);

endmodule
