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
    input  wire        cp_take,
    input  wire [95:0] cp_response,

    // client response channel
    output reg         rsp_valid,
    input  wire        rsp_ready,
    output reg  [95:0] rsp_data,

    output wire        out_load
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

    wire out_free = ~rsp_valid | rsp_ready;
    wire take_pipe = out_free & (|pipe_ready);
    wire take_join = out_free & ~(|pipe_ready) & join_valid;
    wire take_completion = out_free & ~(|pipe_ready) & ~join_valid & (|completion_ready);
    wire [7:0] pop = take_pipe ? oldest_pipe : (take_completion ? oldest_completion : 8'd0);
    wire join_store = join_valid & ~take_join;
    wire [7:0] join_write = join_store ? join_slot : 8'd0;
    wire [7:0] cp_write = cp_take ? cp_slot : 8'd0;

    assign out_load = take_pipe | take_join | take_completion;

    always @* begin
        pop_data = 96'd0;
        for (j = 0; j < 8; j = j + 1) begin
            pop_data = pop_data | ({96{pop[j]}} & entry_data[96*j +: 96]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else if (out_load) begin
            rsp_valid <= 1'b1;
        end else if (rsp_ready) begin
            rsp_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (out_load) begin
            rsp_data <= take_join ? join_response : pop_data;
        end
    end

    // ------------------------------------------------------------------------
    // Place state and age
    // ------------------------------------------------------------------------

    wire [7:0] kept = entry_valid & ~pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 8'd0;
        end else begin
            entry_valid <= kept | join_write | cp_write;
        end
    end

    always @(posedge clk) begin
        entry_pipe <= (entry_pipe & ~cp_write) | join_write;
    end

    // older[8*a+b] is set when entry a was written before entry b
    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                if (j != k) begin
                    if (join_write[k] | cp_write[k]) begin
                        older[8*j+k] <= kept[j] | (join_write[j] & cp_write[k]);
                    end else if (join_write[j] | cp_write[j]) begin
                        older[8*j+k] <= 1'b0;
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
