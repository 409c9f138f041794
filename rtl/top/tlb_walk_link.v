// ============================================================================
// tlb_walk_link.v : asynchronous credit link to the system MMU
// ============================================================================

module tlb_walk_link (
    // core side
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        req_write,
    input  wire [37:0] req_word,
    output wire [3:0]  req_level,
    output wire [4:0]  credit_count,
    output reg         link_up,
    output wire        link_clear,
    output wire        fill_pop,
    output reg         fl_valid,
    output reg  [99:0] fl_word,

    // walk side
    input  wire        clk_walk,
    input  wire        walk_rst_n,
    output reg         walk_req_valid,
    output reg  [37:0] walk_req_data,
    input  wire        walk_crd_return,
    input  wire        walk_fill_valid,
    input  wire [99:0] walk_fill_data,
    output reg         walk_link_up
);

    genvar i;

    reg  [3:0] req_rptr;
    reg  [3:0] req_rptr_gray;
    reg  [4:0] fill_wptr;
    reg  [4:0] fill_wptr_gray;
    reg  [4:0] credit_returned;
    reg  [4:0] credit_gray;
    reg        fill_in_valid;
    reg [99:0] fill_in_data;
    reg        credit_in;
    wire [3:0] req_wptr_gray_seen;
    reg  [3:0] req_wptr_seen;
    wire       walk_link_up_seen;
    wire [3:0] req_rptr_next = req_rptr + 4'd1;
    wire [4:0] fill_wptr_next = fill_wptr + 5'd1;
    wire [4:0] credit_next = credit_returned + 5'd1;

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------

    // The handshake synchronisers are never reset, because a reset of one
    // side must not hide the other side's state while the pointers clear.
    wire walk_rst_seen_n;
    wire core_rst_seen_n;
    wire walk_hold_seen;
    wire core_hold_seen;
    reg  core_hold;
    reg  walk_hold;

    sync_2ff #(.WIDTH(1)) u_walk_rst_to_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (walk_rst_n),
        .q     (walk_rst_seen_n)
    );

    sync_2ff #(.WIDTH(1)) u_core_rst_to_walk (
        .clk   (clk_walk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_rst_seen_n)
    );

    always @(posedge clk_core) begin
        core_hold <= ~core_rst_n | ~walk_rst_seen_n;
    end

    always @(posedge clk_walk) begin
        walk_hold <= ~walk_rst_n | ~core_rst_seen_n;
    end

    sync_2ff #(.WIDTH(1)) u_walk_hold_to_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (walk_hold),
        .q     (walk_hold_seen)
    );

    sync_2ff #(.WIDTH(1)) u_core_hold_to_walk (
        .clk   (clk_walk),
        .rst_n (1'b1),
        .d     (core_hold),
        .q     (core_hold_seen)
    );

    // pointers clear only while both sides are held
    assign link_clear = core_hold & walk_hold_seen;
    wire walk_clear = walk_hold & core_hold_seen;

    wire walk_link_next = walk_rst_n & core_rst_seen_n & ~walk_hold & ~core_hold_seen;

    always @(posedge clk_walk) begin
        walk_link_up <= walk_link_next;
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    reg  [3:0] req_wptr;
    reg  [3:0] req_wptr_gray;
    reg  [4:0] fill_rptr;
    reg  [4:0] credit_sent;
    wire [3:0] req_rptr_gray_seen;
    wire [4:0] fill_wptr_gray_seen;
    wire [4:0] credit_gray_seen;
    reg  [3:0] req_rptr_seen;
    reg  [4:0] fill_wptr_seen;
    reg  [4:0] credit_returned_seen;
    wire [8*38-1:0]  req_words;
    wire [16*100-1:0] fill_words;
    wire [3:0] req_wptr_next = req_wptr + 4'd1;

    integer b;

    sync_2ff #(.WIDTH(4)) u_req_rptr_to_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (req_rptr_gray),
        .q     (req_rptr_gray_seen)
    );

    sync_2ff #(.WIDTH(5)) u_fill_wptr_to_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (fill_wptr_gray),
        .q     (fill_wptr_gray_seen)
    );

    sync_2ff #(.WIDTH(5)) u_credit_to_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (credit_gray),
        .q     (credit_gray_seen)
    );

    // gray to binary
    always @* begin
        req_rptr_seen[3] = req_rptr_gray_seen[3];
        for (b = 2; b >= 0; b = b - 1) begin
            req_rptr_seen[b] = req_rptr_seen[b+1] ^ req_rptr_gray_seen[b];
        end
        fill_wptr_seen[4] = fill_wptr_gray_seen[4];
        credit_returned_seen[4] = credit_gray_seen[4];
        for (b = 3; b >= 0; b = b - 1) begin
            fill_wptr_seen[b] = fill_wptr_seen[b+1] ^ fill_wptr_gray_seen[b];
            credit_returned_seen[b] = credit_returned_seen[b+1] ^ credit_gray_seen[b];
        end
    end

    assign req_level = req_wptr - req_rptr_seen;
    assign credit_count = credit_returned_seen - credit_sent;
    // No fill reaches the slices once the link is going down, because the
    // MMU has dropped its walks by then and the slices send them again.
    wire link_up_next = ~core_hold & walk_link_up_seen;

    assign fill_pop = link_up & link_up_next & (fill_wptr_seen != fill_rptr);

    always @(posedge clk_core) begin
        if (link_clear) begin
            req_wptr <= 4'd0;
            req_wptr_gray <= 4'd0;
            credit_sent <= 5'd0;
            fill_rptr <= 5'd0;
        end else begin
            if (req_write) begin
                req_wptr <= req_wptr_next;
                req_wptr_gray <= req_wptr_next ^ {1'b0, req_wptr_next[3:1]};
                credit_sent <= credit_sent + 5'd1;
            end
            if (fill_pop) begin
                fill_rptr <= fill_rptr + 5'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        link_up <= link_up_next;
    end

    // fill bus
    always @(posedge clk_core) begin
        fl_valid <= fill_pop;
    end

    always @(posedge clk_core) begin
        if (fill_pop) begin
            fl_word <= fill_words[fill_rptr[3:0]*100 +: 100];
        end
    end

    // request words
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_req_word
            wire       word_clk;
            reg [37:0] word;

            clock_gate u_gate (
                .clk         (clk_core),
                .enable      (req_write & (req_wptr[2:0] == i)),
                .test_enable (test_mode),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= req_word;
            end

            assign req_words[i*38 +: 38] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Walk side
    // ------------------------------------------------------------------------

    integer c;

    sync_2ff #(.WIDTH(4)) u_req_wptr_to_walk (
        .clk   (clk_walk),
        .rst_n (1'b1),
        .d     (req_wptr_gray),
        .q     (req_wptr_gray_seen)
    );

    sync_2ff #(.WIDTH(1)) u_link_up_to_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (walk_link_up),
        .q     (walk_link_up_seen)
    );

    always @* begin
        req_wptr_seen[3] = req_wptr_gray_seen[3];
        for (c = 2; c >= 0; c = c - 1) begin
            req_wptr_seen[c] = req_wptr_seen[c+1] ^ req_wptr_gray_seen[c];
        end
    end

    // a request leaves only while the link stays up in the next cycle too
    wire req_pop = walk_link_up & walk_link_next & (req_wptr_seen != req_rptr);

    // port registers
    always @(posedge clk_walk) begin
        fill_in_valid <= walk_fill_valid & walk_link_up;
        credit_in <= walk_crd_return & walk_link_up;
        walk_req_valid <= req_pop;
    end

    always @(posedge clk_walk) begin
        fill_in_data <= walk_fill_data;
    end

    always @(posedge clk_walk) begin
        if (req_pop) begin
            walk_req_data <= req_words[req_rptr[2:0]*38 +: 38];
        end
    end

    always @(posedge clk_walk) begin
        if (walk_clear) begin
            req_rptr <= 4'd0;
            req_rptr_gray <= 4'd0;
            fill_wptr <= 5'd0;
            fill_wptr_gray <= 5'd0;
            credit_returned <= 5'd0;
            credit_gray <= 5'd0;
        end else begin
            if (req_pop) begin
                req_rptr <= req_rptr_next;
                req_rptr_gray <= req_rptr_next ^ {1'b0, req_rptr_next[3:1]};
            end
            if (fill_in_valid & ~walk_hold) begin
                fill_wptr <= fill_wptr_next;
                fill_wptr_gray <= fill_wptr_next ^ {1'b0, fill_wptr_next[4:1]};
            end
            if (credit_in & ~walk_hold) begin
                credit_returned <= credit_next;
                credit_gray <= credit_next ^ {1'b0, credit_next[4:1]};
            end
        end
    end

    // fill words
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_fill_word
            wire       word_clk;
            reg [99:0] word;

            clock_gate u_gate (
                .clk         (clk_walk),
                .enable      (fill_in_valid & (fill_wptr[3:0] == i)),
                .test_enable (test_mode),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= fill_in_data;
            end

            assign fill_words[i*100 +: 100] = word;
        end
    endgenerate

endmodule
