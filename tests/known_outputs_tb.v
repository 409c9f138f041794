// ============================================================================
// known_outputs_tb.v : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module known_outputs_tb;

    localparam CORE_HALF   = 0.4444;
    localparam WALK_HALF   = 0.625;
    localparam CORE_RESET  = 12;
    localparam WALK_RESET  = 8;
    localparam RUN_CYCLES  = 600;
    localparam CREDITS     = 4;
    localparam WALK_CYCLES = 12;
    localparam REQUESTS    = 13;

    reg clk_core = 1'b0;
    reg clk_walk = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_walk_n = 1'b0;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(WALK_HALF) clk_walk = ~clk_walk;

    reg  [3:0]   req_valid = 4'b0;
    reg  [255:0] req_data = 256'b0;
    wire [3:0]   req_ready;
    wire [3:0]   rsp_valid;
    wire [383:0] rsp_data;

    wire         walk_req_valid;
    wire [37:0]  walk_req_data;
    reg          walk_crd_return = 1'b0;
    reg          walk_fill_valid = 1'b0;
    reg  [99:0]  walk_fill_data = 100'b0;
    wire         walk_link_up;
    wire [2:0]   scan_out;

    bannerfish_tlb dut (
        .clk_core          (clk_core),
        .clk_walk          (clk_walk),
        .rst_core_n        (rst_core_n),
        .rst_walk_n        (rst_walk_n),
        .client0_req_valid (req_valid[0]),
        .client0_req_ready (req_ready[0]),
        .client0_req_data  (req_data[63:0]),
        .client0_rsp_valid (rsp_valid[0]),
        .client0_rsp_ready (1'b1),
        .client0_rsp_data  (rsp_data[95:0]),
        .client1_req_valid (req_valid[1]),
        .client1_req_ready (req_ready[1]),
        .client1_req_data  (req_data[127:64]),
        .client1_rsp_valid (rsp_valid[1]),
        .client1_rsp_ready (1'b1),
        .client1_rsp_data  (rsp_data[191:96]),
        .client2_req_valid (req_valid[2]),
        .client2_req_ready (req_ready[2]),
        .client2_req_data  (req_data[191:128]),
        .client2_rsp_valid (rsp_valid[2]),
        .client2_rsp_ready (1'b1),
        .client2_rsp_data  (rsp_data[287:192]),
        .client3_req_valid (req_valid[3]),
        .client3_req_ready (req_ready[3]),
        .client3_req_data  (req_data[255:192]),
        .client3_rsp_valid (rsp_valid[3]),
        .client3_rsp_ready (1'b1),
        .client3_rsp_data  (rsp_data[383:288]),
        .walk_req_valid    (walk_req_valid),
        .walk_req_data     (walk_req_data),
        .walk_crd_return   (walk_crd_return),
        .walk_fill_valid   (walk_fill_valid),
        .walk_fill_data    (walk_fill_data),
        .walk_link_up      (walk_link_up),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (3'b0),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Resets at their minimum lengths
    // ------------------------------------------------------------------------

    integer core_edges = 0;
    integer walk_edges = 0;
    reg     released = 1'b0;

    always @(posedge clk_core) if (!released) core_edges = core_edges + 1;
    always @(posedge clk_walk) if (!released) walk_edges = walk_edges + 1;

    initial begin
        wait (core_edges >= CORE_RESET && walk_edges >= WALK_RESET);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_walk_n = 1'b1;
        released = 1'b1;
        $display("resets released at %0.3f ns after %0d core and %0d walk edges", $realtime, core_edges, walk_edges);
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    // Checked half a cycle after each edge, from the first edge after release
    integer unknown = 0;
    integer core_cycles = 0;

    task report;
        input [8*24-1:0] name;
        input [3:0]      value;
        begin
            if (^value === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 20) begin
                    $display("FAIL: %0s is %b at %0.3f ns", name, value, $realtime);
                end
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (released) begin
            core_cycles = core_cycles + 1;
            report("client req_ready[3:0]", req_ready);
            report("client rsp_valid[3:0]", rsp_valid);
            report("scan_out[2:0]", {1'b0, scan_out});
        end
    end

    always @(negedge clk_walk) begin
        if (released) begin
            report("walk_req_valid", {3'b0, walk_req_valid});
            report("walk_link_up", {3'b0, walk_link_up});
        end
    end

    // ------------------------------------------------------------------------
    // System MMU
    // ------------------------------------------------------------------------

    // Credits after link-up, one back for each request taken, and a fill
    // WALK_CYCLES later with the PPN made from the VPN.
    reg  [37:0] queue [0:15];
    reg  [31:0] due [0:15];
    integer     queued = 0;
    integer     walk_now = 0;
    integer     initial_credits = 0;
    integer     walks = 0;
    integer     index;

    always @(posedge clk_walk) begin
        walk_now = walk_now + 1;
        walk_crd_return <= 1'b0;
        walk_fill_valid <= 1'b0;
        if (!walk_link_up) begin
            queued = 0;
            initial_credits = 0;
        end else begin
            if (walk_req_valid) begin
                queue[queued] = walk_req_data;
                due[queued] = walk_now + WALK_CYCLES;
                queued = queued + 1;
                walks = walks + 1;
            end
            if (initial_credits < CREDITS) begin
                walk_crd_return <= 1'b1;
                initial_credits = initial_credits + 1;
            end else if (queued > 0 && due[0] <= walk_now) begin
                walk_crd_return <= 1'b1;
                walk_fill_valid <= 1'b1;
                walk_fill_data <= {queue[0][36], queue[0][35:0], 1'b0, queue[0][27:0] ^ 28'h5a5a5a5, 34'h1_2345_6789};
                for (index = 1; index < queued; index = index + 1) begin
                    queue[index - 1] = queue[index];
                    due[index - 1] = due[index];
                end
                queued = queued - 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Requests on port 0, then one on each other port
    // ------------------------------------------------------------------------

    // opcode, tag, select, field, value
    function [63:0] packet;
        input [1:0]  opcode;
        input [3:0]  tag;
        input [3:0]  select;
        input [3:0]  field;
        input [47:0] value;
        packet = {opcode, 2'b00, tag, select, field, value};
    endfunction

    reg [63:0] script [0:REQUESTS-1];
    reg [1:0]  script_port [0:REQUESTS-1];
    integer    sent = 0;
    integer    responses = 0;
    integer    step;
    reg        accepted;

    initial begin
        script[0]  = packet(2'd1, 4'd0, 4'd0, 4'd0, 48'h0123_4567_8000);
        script[1]  = packet(2'd1, 4'd1, 4'd0, 4'd1, 48'h0abc_def0_1000);
        script[2]  = packet(2'd1, 4'd2, 4'd0, 4'd2, 48'h0000_0000_0122);
        script[3]  = packet(2'd0, 4'd3, 4'd0, 4'd0, 48'h0000_0000_0000);
        script[4]  = packet(2'd0, 4'd4, 4'd0, 4'd0, 48'h0000_0000_0100);
        script[5]  = packet(2'd0, 4'd5, 4'd0, 4'd0, 48'h0000_0000_1000);
        script[6]  = packet(2'd0, 4'd6, 4'd0, 4'd0, 48'h0000_0000_0200);
        script[7]  = packet(2'd3, 4'd7, 4'd8, 4'd0, 48'h0);
        script[8]  = packet(2'd3, 4'd8, 4'd3, 4'd0, 48'h0);
        script[9]  = packet(2'd2, 4'd9, 4'd0, 4'd1, 48'h0);
        script[10] = packet(2'd0, 4'd1, 4'd0, 4'd0, 48'h0000_0000_2000);
        script[11] = packet(2'd0, 4'd2, 4'd0, 4'd0, 48'h0000_0000_0040);
        script[12] = packet(2'd0, 4'd3, 4'd5, 4'd0, 48'h0000_0000_0000);
        for (step = 0; step < REQUESTS; step = step + 1) begin
            script_port[step] = step < 10 ? 2'd0 : step - 9;
        end

        wait (released);
        repeat (200) @(posedge clk_core);
        for (step = 0; step < REQUESTS; step = step + 1) begin
            @(negedge clk_core);
            req_valid[script_port[step]] = 1'b1;
            req_data[64 * script_port[step] +: 64] = script[step];

            // req_ready comes from a register, so its value at the falling
            // edge decides the transfer at the next rising edge
            accepted = 1'b0;
            while (!accepted) begin
                #0.1;
                accepted = req_ready[script_port[step]] === 1'b1;
                @(negedge clk_core);
            end
            req_valid[script_port[step]] = 1'b0;
            sent = sent + 1;
            repeat (step % 3) @(negedge clk_core);
        end
    end

    always @(posedge clk_core) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (rsp_valid[index] === 1'b1) begin
                responses = responses + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        wait (released);
        repeat (RUN_CYCLES) @(posedge clk_core);
        $display("%0d core cycles checked, %0d of %0d requests sent, %0d responses, %0d walks",
                 core_cycles, sent, REQUESTS, responses, walks);
        if (sent != REQUESTS || responses != REQUESTS) begin
            $display("FAIL: the requests did not all complete, so the run proves too little");
            unknown = unknown + 1;
        end
        if (unknown > 0) begin
            $display("KNOWN OUTPUTS FAIL: %0d unknown samples", unknown);
        end else begin
            $display("KNOWN OUTPUTS PASS");
        end
        $finish;
    end

endmodule
