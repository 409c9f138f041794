// ============================================================================
// tlb_response_buffer.v : eight response places and the output register
// ============================================================================

module tlb_response_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // pipeline write port
    input  wire        join_present,
    input  wire        join_valid,
    input  wire [95:0] join_response,

    // completion write port
    input  wire        cp_store,
    input  wire [95:0] cp_response,

    // client response channel
    output reg         rsp_valid,
    input  wire        rsp_ready,
    output wire [95:0] rsp_data,

    // output register loads, for rsp_ready high and low
    output wire        out_load_ready,
    output wire        out_load_held
);

    reg  [7:0]   entry_valid;
    reg  [7:0]   entry_pipe;
    reg  [63:0]  older;
    wire [767:0] entry_data;
    reg  [7:0]   join_slot;
    reg  [7:0]   cp_slot;
    reg  [7:0]   oldest_pipe;
    reg  [7:0]   oldest_completion;
    reg  [95:0]  pop_data;
    reg          found_first;
    reg          found_second;
    reg  [7:0]   second_free;

    genvar i;
    integer j;
    integer k;
    integer a;
    integer b;

    // ------------------------------------------------------------------------
    // Free places
    // ------------------------------------------------------------------------

    always @* begin
        join_slot = 8'd0;
        second_free = 8'd0;
        found_first = 1'b0;
        found_second = 1'b0;
        for (j = 0; j < 8; j = j + 1) begin
            if (~entry_valid[j] & found_first & ~found_second) begin
                second_free[j] = 1'b1;
                found_second = 1'b1;
            end
            if (~entry_valid[j] & ~found_first) begin
                join_slot[j] = 1'b1;
                found_first = 1'b1;
            end
        end
        cp_slot = join_present ? second_free : join_slot;
    end

    // ------------------------------------------------------------------------
    // Oldest entry of each class
    // ------------------------------------------------------------------------

    wire [7:0] pipe_ready = entry_valid & entry_pipe;
    wire [7:0] completion_ready = entry_valid & ~entry_pipe;

    always @* begin
        for (j = 0; j < 8; j = j + 1) begin
            oldest_pipe[j] = pipe_ready[j];
            oldest_completion[j] = completion_ready[j];
            for (k = 0; k < 8; k = k + 1) begin
                if (k != j) begin
                    if (pipe_ready[k] & older[8*k+j]) begin
                        oldest_pipe[j] = 1'b0;
                    end
                    if (completion_ready[k] & older[8*k+j]) begin
                        oldest_completion[j] = 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output choice
    // ------------------------------------------------------------------------

    // The output data is chosen from registers and the join result alone,
    // and the output register loads whenever it is free. The next state is
    // formed for rsp_ready high and low, and rsp_ready picks one at the end,
    // because it arrives late from the pins. The data select leaves the
    // join's hit result out: a queued completion waits whenever a pair is in
    // the join, so the select is set by registers, and the join's result
    // reaches only the valid bit and the place state.
    wire any_pipe = |pipe_ready;
    wire any_completion = |completion_ready;
    wire take_queued = any_pipe | (~join_present & any_completion);
    wire have_data = take_queued | join_valid;
    wire queued_next;
    wire [7:0] pop_choice = any_pipe ? oldest_pipe : oldest_completion;
    wire [7:0] pop = take_queued ? pop_choice : 8'd0;
    wire [7:0] join_place = join_present ? join_slot : 8'd0;
    wire [7:0] cp_write = cp_store ? cp_slot : 8'd0;
    wire [7:0] written = join_place | cp_write;

    assign out_load_ready = have_data;
    assign out_load_held = ~rsp_valid & have_data;

    always @* begin
        pop_data = 96'd0;
        for (j = 0; j < 8; j = j + 1) begin
            pop_data = pop_data | ({96{pop_choice[j]}} & entry_data[96*j +: 96]);
        end
    end

    wire [95:0] out_data = take_queued ? pop_data : join_response;
    reg  [95:0] out_word;
    wire [95:0] out_next;
    wire        valid_next;

    // The join's hit result joins the valid bit in the last gate.
    tlb_late_select #(
        .WIDTH (97)
    ) u_out_select (
        .select     (rsp_ready),
        .when_set   ({take_queued, out_data}),
        .when_clear ({rsp_valid | take_queued, rsp_valid ? out_word : out_data}),
        .out        ({queued_next, out_next})
    );

    assign valid_next = queued_next | join_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= valid_next;
        end
    end

    always @(posedge clk) begin
        out_word <= out_next;
    end

    // A faulted half is read as zero here, from the word's own fault bits,
    // so that the slices' fault results need not reach every data bit in
    // the join. The pixel fault also clears the compression state.
    wire pixel_fault = out_word[91];
    wire header_fault = out_word[90];

    assign rsp_data = {out_word[95:90],
                       out_word[89:62] & {28{~pixel_fault}},
                       out_word[61:34] & {28{~header_fault}},
                       out_word[33:0] & {34{~pixel_fault}}};

    // ------------------------------------------------------------------------
    // Place state and age
    // ------------------------------------------------------------------------

    // A join place is treated as written even when the pair is not stored
    // there. The place stays free, and its age and class are set again by
    // its next write. A free output register takes the oldest entry, or the
    // join result when no entry is queued.
    // The places that the join's hit result sets are selected apart and
    // enabled by that result in the last gate.
    wire [7:0] entry_kept = entry_valid | cp_write;
    wire [7:0] entry_taken = (entry_valid & ~pop) | cp_write;
    wire [7:0] join_taken = any_pipe ? join_slot : 8'd0;
    wire [7:0] entry_held;
    wire [7:0] join_held;

    tlb_late_select #(
        .WIDTH (8)
    ) u_entry_select (
        .select     (rsp_ready),
        .when_set   (entry_taken),
        .when_clear (rsp_valid ? entry_kept : entry_taken),
        .out        (entry_held)
    );

    tlb_late_select #(
        .WIDTH (8)
    ) u_join_select (
        .select     (rsp_ready),
        .when_set   (join_taken),
        .when_clear (rsp_valid ? join_slot : join_taken),
        .out        (join_held)
    );

    wire [7:0] entry_next = entry_held | ({8{join_valid}} & join_held);

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 8'd0;
        end else begin
            entry_valid <= entry_next;
        end
    end

    always @(posedge clk) begin
        entry_pipe <= (entry_pipe & ~cp_write) | join_place;
    end

    // older[8*a+b] is set when entry a was written before entry b
    always @(posedge clk) begin
        for (a = 0; a < 8; a = a + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                if (a != b) begin
                    if (written[b]) begin
                        older[8*a+b] <= entry_valid[a] | (join_place[a] & cp_write[b]);
                    end else if (written[a]) begin
                        older[8*a+b] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry words
    // ------------------------------------------------------------------------

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire       entry_clk;
            wire       from_join = join_present & join_slot[i];
            reg [95:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (from_join | cp_write[i]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= from_join ? join_response : cp_response;
            end

            assign entry_data[96*i +: 96] = word;
        end
    endgenerate

endmodule
