// ============================================================================
// tlb_late_select.v : two-way select kept whole through synthesis
// ============================================================================

// Synthesis keeps this module apart, so the select stays the last gate of
// its cone. Merged into the logic around it, a select that arrives late
// from the pins ended up ten gates from the register.
(* keep_hierarchy *)
module tlb_late_select #(
    parameter WIDTH = 1
) (
    input  wire             select,
    input  wire [WIDTH-1:0] when_set,
    input  wire [WIDTH-1:0] when_clear,
    output wire [WIDTH-1:0] out
);

    assign out = select ? when_set : when_clear;

endmodule
