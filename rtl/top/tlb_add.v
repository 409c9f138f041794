// ============================================================================
// tlb_add.v : adder kept whole through synthesis
// ============================================================================

// Synthesis keeps this module apart, so that its adder is mapped on its own
// carry path. Flattened into the port, the 36-bit page adds were mapped as
// chains of majority gates (about 550 ps at SS), because the mapper relaxes
// every path up to the longest one of the whole netlist.
(* keep_hierarchy *)
module tlb_add #(
    parameter WIDTH = 36
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    assign sum = a + b;

endmodule
