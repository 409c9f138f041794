// ============================================================================
// slice_oldest.v : oldest candidate, demand class first
// ============================================================================

module slice_oldest #(
    parameter ENTRIES = 8
) (
    input  wire [ENTRIES-1:0]         candidate,
    input  wire [ENTRIES-1:0]         lookahead,
    input  wire [ENTRIES*ENTRIES-1:0] older,
    output wire [ENTRIES-1:0]         pick,
    output wire                       demand
);

    integer           i;
    wire [ENTRIES-1:0] demand_candidate;
    wire [ENTRIES-1:0] class_candidate;
    reg  [ENTRIES-1:0] oldest;

    assign demand_candidate = candidate & ~lookahead;
    assign demand           = |demand_candidate;
    assign class_candidate  = demand ? demand_candidate : candidate;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            oldest[i] = class_candidate[i] & ~|(class_candidate & older[ENTRIES*i +: ENTRIES]);
        end
    end

    // ties between entries allocated in one cycle go to the lower index
    slice_first_one #(
        .WIDTH (ENTRIES)
    ) u_first (
        .request (oldest),
        .grant   (pick)
    );

endmodule
