// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain of a netlist
// ============================================================================

// Defines from scripts/scan_shift.sh: TOP (module), CHAINS, FLOPS (scan flops
// in the netlist, so no chain can be longer) and WALK where the level has
// clk_walk and rst_walk_n.

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = `CHAINS;
    localparam int FLOPS  = `FLOPS;
    localparam int WINDOW = 64;
    localparam int CYCLES = FLOPS + WINDOW + 16;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic              stream [CYCLES];
    logic [CHAINS-1:0] seen [CYCLES];
    int                length [CHAINS];
    logic              polarity [CHAINS];

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

    `TOP dut (
        .clk_core   (clk),
`ifdef WALK
        .clk_walk   (clk),
        .rst_walk_n (1'b1),
`endif
        .rst_core_n (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // 10 ns shift clock on both clock pins
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Stimulus and arrival
    // ------------------------------------------------------------------------

    // Every chain shifts the same pseudo-random stream from a 32-bit LFSR.
    // scan_in changes on the falling edge and scan_out is sampled 1 ns before
    // the rising edge, so a chain of L flops gives seen[k] = stream[k - L],
    // inverted once for every flop because SDFH has only QN. L is found where
    // the first WINDOW bits of the stream appear, which the flops' initial
    // contents cannot imitate.
    initial begin
        logic [31:0] lfsr = 32'h1;
        int found = 0;
        int last = CYCLES;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = -1;
        end
        for (int cycle = 0; cycle < CYCLES && cycle < last; cycle++) begin
            @(negedge clk);
            stream[cycle] = lfsr[0];
            scan_in = {CHAINS{lfsr[0]}};
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            #4;
            seen[cycle] = scan_out;
            if (cycle >= WINDOW - 1) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (length[chain] < 0 && arrived(chain, cycle - WINDOW + 1)) begin
                        length[chain] = cycle - WINDOW + 1;
                        polarity[chain] = seen[length[chain]][chain] ^ stream[0];
                        found++;
                    end
                end
            end
            if (found == CHAINS && last == CYCLES) begin
                last = cycle + 16;
            end
        end
        check();
        $finish;
    end

    // The stream's first WINDOW bits, true or inverted, from cycle start on
    function automatic bit arrived(int chain, int start);
        bit same = 1'b1;
        bit inverse = 1'b1;
        for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
            if (seen[start + bit_index][chain] !== stream[bit_index]) same = 1'b0;
            if (seen[start + bit_index][chain] !== ~stream[bit_index]) inverse = 1'b0;
        end
        return same | inverse;
    endfunction

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    task automatic check();
        int failures = 0;
        int total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 0) begin
                $display("FAIL: chain %0d: the pattern never reached scan_out[%0d] in %0d cycles", chain, chain, CYCLES);
                failures++;
                continue;
            end
            if (polarity[chain] !== 1'(length[chain] % 2)) begin
                $display("FAIL: chain %0d: the pattern arrives %0s after %0d flops", chain,
                         polarity[chain] ? "inverted" : "true", length[chain]);
                failures++;
            end
            $display("chain %0d: %0d flops, pattern %0s", chain, length[chain], polarity[chain] ? "inverted" : "true");
            total += length[chain];
        end
        if (total != FLOPS) begin
            $display("FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, FLOPS);
            failures++;
        end
        if (failures > 0) begin
            $display("SCAN SHIFT FAIL: %0d findings", failures);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
        end
    endtask

endmodule
