// ============================================================================
// tlb_late_or.v : an OR term enabled by two late inputs, kept whole
// ============================================================================

// Synthesis keeps this module apart, so that the two late inputs and the
// late block meet the result in its last gates. It replaces a two-way select whose clear value
// implies its set value: select ? when_set : when_clear equals
// when_clear | (when_set & select) in that case.
(* keep_hierarchy *)
module tlb_late_or (
    input  wire late_a,
    input  wire late_b,
    input  wire base,
    input  wire term,
    input  wire block,
    output wire out
);

    assign out = ~block & (base | (term & late_a & late_b));

endmodule
