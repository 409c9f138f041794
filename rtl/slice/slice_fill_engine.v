// ============================================================================
// slice_fill_engine.v : SRAM writes of filled walks in free slots
// ============================================================================

module slice_fill_engine #(
    parameter INDEX_WIDTH = 3
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,

    input  wire                   slot_free,
    input  wire                   inv_valid,
    input  wire                   inv_all,
    input  wire [3:0]             inv_sid,

    input  wire                   oldest_filled_valid,
    input  wire [INDEX_WIDTH-1:0] oldest_filled_index,
    input  wire                   oldest_filled_header,
    input  wire [6:0]             oldest_filled_set,
    output reg  [INDEX_WIDTH-1:0] engine_index,
    output wire                   engine_done,
    input  wire                   engine_live,
    input  wire [26:0]            engine_tag,
    input  wire [3:0]             engine_sid,
    input  wire [27:0]            engine_ppn,
    input  wire [33:0]            engine_comp,

    output wire                   pixel_enable,
    output wire                   pixel_write,
    output wire [5:0]             pixel_address,
    output wire [219:0]           pixel_write_data,
    input  wire [219:0]           pixel_read_data,
    output wire                   header_enable,
    output wire                   header_write,
    output wire [6:0]             header_address,
    output wire [53:0]            header_write_data,
    output wire                   comp_write,
    output wire [7:0]             comp_address,
    output wire [33:0]            comp_write_data,

    input  wire [3:0]             set_valid,
    input  wire [1:0]             set_pointer,
    output wire                   tag_pixel_write,
    output wire [1:0]             tag_pixel_way,
    output wire                   tag_pixel_advance,
    output wire                   tag_header_write,
    output wire [3:0]             tag_sid
);

    localparam IDLE          = 3'd0;
    localparam HEADER_WRITE  = 3'd1;
    localparam PIXEL_READ    = 3'd2;
    localparam PIXEL_CAPTURE = 3'd3;
    localparam PIXEL_WRITE   = 3'd4;
    localparam COMP_WRITE    = 3'd5;
    localparam HEADER_TAG    = 3'd6;

    reg  [2:0]   state;
    reg  [6:0]   set;
    reg  [1:0]   way;
    reg          advance;
    reg  [219:0] held_set;
    reg          cancel;
    wire         capture_clk;
    wire         capture;

    assign capture     = (state == PIXEL_CAPTURE);
    assign engine_done = (state == HEADER_TAG) | (state == COMP_WRITE);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (oldest_filled_valid) begin
                        state <= oldest_filled_header ? HEADER_WRITE : PIXEL_READ;
                    end
                end
                HEADER_WRITE: begin
                    if (!engine_live) begin
                        state <= IDLE;
                    end else if (slot_free) begin
                        state <= HEADER_TAG;
                    end
                end
                PIXEL_READ: begin
                    if (!engine_live) begin
                        state <= IDLE;
                    end else if (slot_free) begin
                        state <= PIXEL_CAPTURE;
                    end
                end
                PIXEL_CAPTURE: begin
                    state <= PIXEL_WRITE;
                end
                PIXEL_WRITE: begin
                    if (!engine_live) begin
                        state <= IDLE;
                    end else if (slot_free) begin
                        state <= COMP_WRITE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            engine_index <= oldest_filled_index;
            set          <= oldest_filled_set;
        end
    end

    // victim way
    always @(posedge clk) begin
        if (capture) begin
            advance <= &set_valid;
            if (!set_valid[0]) begin
                way <= 2'd0;
            end else if (!set_valid[1]) begin
                way <= 2'd1;
            end else if (!set_valid[2]) begin
                way <= 2'd2;
            end else if (!set_valid[3]) begin
                way <= 2'd3;
            end else begin
                way <= set_pointer;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Set register
    // ------------------------------------------------------------------------

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        held_set <= pixel_read_data;
    end

    // ------------------------------------------------------------------------
    // SRAM requests
    // ------------------------------------------------------------------------

    wire [54:0] pixel_word;

    assign pixel_word = {engine_ppn, engine_tag};

    assign pixel_enable     = engine_live & ((state == PIXEL_READ) | (state == PIXEL_WRITE));
    assign pixel_write      = engine_live & (state == PIXEL_WRITE);
    assign pixel_address    = set[5:0];
    assign pixel_write_data = {
        (way == 2'd3) ? pixel_word : held_set[219:165],
        (way == 2'd2) ? pixel_word : held_set[164:110],
        (way == 2'd1) ? pixel_word : held_set[109:55],
        (way == 2'd0) ? pixel_word : held_set[54:0]
    };

    assign header_enable     = engine_live & (state == HEADER_WRITE);
    assign header_write      = header_enable;
    assign header_address    = set;
    assign header_write_data = {engine_ppn, engine_tag[26:1]};

    // The entry is freed at the end of this cycle.
    assign comp_write      = (state == COMP_WRITE);
    assign comp_address    = {set[5:0], way};
    assign comp_write_data = engine_comp;

    // ------------------------------------------------------------------------
    // Tag state updates
    // ------------------------------------------------------------------------

    // Valid bits, surface ids and the miss-table entry follow the SRAM write
    // by one cycle, which keeps the late slot-free input off them. No lookup
    // reads them in that cycle. An invalidation of the new surface in the
    // write cycle cancels the update.
    always @(posedge clk) begin
        cancel <= inv_valid & (inv_all | (inv_sid == engine_sid));
    end

    assign tag_pixel_write   = (state == COMP_WRITE) & ~cancel;
    assign tag_pixel_way     = way;
    assign tag_pixel_advance = advance;
    assign tag_header_write  = (state == HEADER_TAG) & ~cancel;
    assign tag_sid           = engine_sid;

endmodule
