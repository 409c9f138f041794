// ============================================================================
// slice_miss_table.v : walks in flight for pages the slice owns
// ============================================================================

module slice_miss_table #(
    parameter ENTRIES        = 8,
    parameter INDEX_WIDTH    = 3,
    parameter FILL_AGE_LIMIT = 32
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,

    input  wire                   lookup_pixel,
    input  wire                   lookup_header,
    input  wire                   lookup_lookahead,
    input  wire [35:0]            lookup_pixel_vpn,
    input  wire [35:0]            lookup_header_vpn,
    input  wire                   pixel_sram_hit,
    input  wire                   header_sram_hit,
    input  wire                   write_lookahead,
    input  wire [3:0]             write_sid,
    input  wire [35:0]            write_pixel_vpn,
    input  wire [35:0]            write_header_vpn,
    output reg  [1:0]             pixel_table_state,
    output reg                    pixel_table_fault,
    output wire [27:0]            pixel_ppn,
    output wire [33:0]            pixel_comp,
    output reg  [1:0]             header_table_state,
    output reg                    header_table_fault,
    output wire                   header_last_entry,
    output wire [27:0]            header_ppn,

    input  wire                   fill_valid,
    input  wire                   fill_header,
    input  wire                   fill_fault,
    input  wire [35:0]            fill_vpn,
    input  wire [27:0]            fill_ppn,
    input  wire [33:0]            fill_comp,

    output wire                   walk_valid,
    output wire                   walk_header,
    output wire                   walk_lookahead,
    output wire [35:0]            walk_vpn,
    input  wire                   walk_grant,
    input  wire                   link_up,

    input  wire                   inv_valid,

    output wire                   oldest_filled_valid,
    output wire [INDEX_WIDTH-1:0] oldest_filled_index,
    output wire                   oldest_filled_header,
    output wire [6:0]             oldest_filled_set,
    input  wire [INDEX_WIDTH-1:0] engine_index,
    input  wire                   engine_done,
    output wire                   engine_live,
    output reg  [26:0]            engine_tag,
    output reg  [3:0]             engine_sid,
    output reg  [27:0]            engine_ppn,
    output reg  [33:0]            engine_comp,

    output reg  [3:0]             used_count,
    output wire                   walk_waiting,
    output reg                    fill_stall
);

    localparam STATE_HIT          = 2'd0;
    localparam STATE_RECORDED     = 2'd1;
    localparam STATE_NOT_RECORDED = 2'd2;

    localparam WAITING = 2'd0;
    localparam SENT    = 2'd1;
    localparam FILLED  = 2'd2;

    localparam AGE_WIDTH = 6;

    localparam [INDEX_WIDTH:0] LOOKAHEAD_CAP = ENTRIES / 2;

    integer i;
    genvar  e;
    genvar  j;

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    reg  [ENTRIES-1:0]           entry_valid;
    wire [ENTRIES-1:0]           walk_pick;
    reg  [ENTRIES-1:0]           entry_stale;
    reg  [ENTRIES-1:0]           entry_lookahead;
    wire [ENTRIES-1:0]           entry_header;
    wire [ENTRIES-1:0]           state_waiting;
    wire [ENTRIES-1:0]           entry_waiting;
    wire [ENTRIES-1:0]           entry_sent;
    wire [ENTRIES-1:0]           entry_filled;
    wire [36*ENTRIES-1:0]        entry_vpn;
    wire [4*ENTRIES-1:0]         entry_sid;
    wire [28*ENTRIES-1:0]        entry_ppn;
    wire [34*ENTRIES-1:0]        entry_comp;
    wire [ENTRIES*ENTRIES-1:0]   offer_older;
    wire [ENTRIES*ENTRIES-1:0]   filled_earlier;
    wire [ENTRIES-1:0]           age_limit;

    wire [ENTRIES-1:0]           pixel_match;
    wire [ENTRIES-1:0]           header_match;
    wire [ENTRIES-1:0]           fill_match;
    wire [ENTRIES-1:0]           alloc_pixel;
    wire [ENTRIES-1:0]           alloc_header;
    wire [ENTRIES-1:0]           walk_taken;
    wire [ENTRIES-1:0]           class_raise;
    wire [ENTRIES-1:0]           engine_select;

    // ------------------------------------------------------------------------
    // Allocation written in cycle 4
    // ------------------------------------------------------------------------

    // The cycle-3 choice is registered, and the entry is written from the
    // cycle-4 copy of the lookup. Until then the written entry stands in for
    // the new entry in the compares, the free list, the walk offer and the
    // status, so the table behaves as if it had been allocated in cycle 3.
    reg  [ENTRIES-1:0] write_pixel;
    reg  [ENTRIES-1:0] write_header;
    wire [ENTRIES-1:0] write_entry;
    wire               write_pixel_any;
    wire               write_header_any;
    wire               write_pixel_match;
    wire               write_header_match;
    wire               write_fill_pixel;
    wire               write_fill_header;
    wire               write_lookahead_one;
    wire               write_lookahead_two;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pixel  <= {ENTRIES{1'b0}};
            write_header <= {ENTRIES{1'b0}};
        end else begin
            write_pixel  <= alloc_pixel;
            write_header <= alloc_header;
        end
    end

    assign write_entry      = write_pixel | write_header;
    assign write_pixel_any  = |write_pixel;
    assign write_header_any = |write_header;

    assign write_pixel_match  = lookup_pixel & write_pixel_any & (write_pixel_vpn == lookup_pixel_vpn);
    assign write_header_match = lookup_header & write_header_any & (write_header_vpn == lookup_header_vpn);
    assign write_fill_pixel   = fill_valid & ~fill_header & (write_pixel_vpn == fill_vpn);
    assign write_fill_header  = fill_valid & fill_header & (write_header_vpn == fill_vpn);

    assign write_lookahead_two = write_lookahead & write_pixel_any & write_header_any;
    assign write_lookahead_one = write_lookahead & (write_pixel_any ^ write_header_any);

    // ------------------------------------------------------------------------
    // Stage-3 compare against every entry
    // ------------------------------------------------------------------------

    wire pixel_any;
    wire pixel_filled;
    wire pixel_pending;
    wire header_any;
    wire header_filled;
    wire header_pending;
    wire fill_on_pixel;
    wire fill_on_header;

    assign pixel_any      = (|pixel_match) | write_pixel_match;
    assign pixel_filled   = |(pixel_match & entry_filled);
    assign pixel_pending  = (|(pixel_match & ~entry_filled & ~entry_stale)) | write_pixel_match;
    assign header_any     = (|header_match) | write_header_match;
    assign header_filled  = |(header_match & entry_filled);
    assign header_pending = (|(header_match & ~entry_filled & ~entry_stale)) | write_header_match;

    assign fill_on_pixel  = fill_valid & ~fill_header & (fill_vpn == lookup_pixel_vpn);
    assign fill_on_header = fill_valid & fill_header & (fill_vpn == lookup_header_vpn);

    // bypass data
    reg [27:0] pixel_entry_ppn;
    reg [33:0] pixel_entry_comp;
    reg [27:0] header_entry_ppn;

    always @(*) begin
        pixel_entry_ppn  = 28'd0;
        pixel_entry_comp = 34'd0;
        header_entry_ppn = 28'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            pixel_entry_ppn  = pixel_entry_ppn | ({28{pixel_match[i]}} & entry_ppn[28*i +: 28]);
            pixel_entry_comp = pixel_entry_comp | ({34{pixel_match[i]}} & entry_comp[34*i +: 34]);
            header_entry_ppn = header_entry_ppn | ({28{header_match[i]}} & entry_ppn[28*i +: 28]);
        end
    end

    assign pixel_ppn  = pixel_filled ? pixel_entry_ppn : fill_ppn;
    assign pixel_comp = pixel_filled ? pixel_entry_comp : fill_comp;
    assign header_ppn = header_filled ? header_entry_ppn : fill_ppn;

    // ------------------------------------------------------------------------
    // Lookahead cap
    // ------------------------------------------------------------------------

    // Bit k of lookahead_room is set when k + 1 more lookahead entries fit
    // under the cap in the previous cycle's table, and the entries being
    // written now are taken off it here. An entry that leaves the class or
    // frees itself is counted for one cycle more, which keeps the count off
    // the cycle-3 path.
    reg  [INDEX_WIDTH:0] lookahead_used;
    reg  [3:0]           lookahead_room;
    wire                 lookahead_one;
    wire                 lookahead_two;

    always @(*) begin
        lookahead_used = {(INDEX_WIDTH+1){1'b0}};
        for (i = 0; i < ENTRIES; i = i + 1) begin
            lookahead_used = lookahead_used + {{INDEX_WIDTH{1'b0}}, (entry_valid[i] & entry_lookahead[i]) | (write_entry[i] & write_lookahead)};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lookahead_room <= 4'b1111;
        end else begin
            lookahead_room[0] <= (lookahead_used < LOOKAHEAD_CAP);
            lookahead_room[1] <= (lookahead_used + {{(INDEX_WIDTH-1){1'b0}}, 2'd1} < LOOKAHEAD_CAP);
            lookahead_room[2] <= (lookahead_used + {{(INDEX_WIDTH-1){1'b0}}, 2'd2} < LOOKAHEAD_CAP);
            lookahead_room[3] <= (lookahead_used + {{(INDEX_WIDTH-1){1'b0}}, 2'd3} < LOOKAHEAD_CAP);
        end
    end

    assign lookahead_one = write_lookahead_two ? lookahead_room[2] : write_lookahead_one ? lookahead_room[1] : lookahead_room[0];
    assign lookahead_two = write_lookahead_two ? lookahead_room[3] : write_lookahead_one ? lookahead_room[2] : lookahead_room[1];

    // ------------------------------------------------------------------------
    // Allocation of up to two entries
    // ------------------------------------------------------------------------

    // The SRAM hits arrive last, so every choice is formed without them and
    // the hits only cancel it. A lookahead lookup takes a new entry only
    // under the cap, so a half refused by it is not recorded.
    wire [ENTRIES-1:0]     free;
    wire                   first_found;
    wire [ENTRIES-1:0]     first_free;
    wire                   second_found;
    wire [ENTRIES-1:0]     second_free;
    wire                   first_allowed;
    wire                   second_allowed;
    wire [ENTRIES-1:0]     first_place;
    wire [ENTRIES-1:0]     second_place;
    wire                   pixel_unrecorded;
    wire                   header_unrecorded;
    wire [ENTRIES-1:0]     pixel_slot;
    wire [ENTRIES-1:0]     header_first_slot;
    wire [ENTRIES-1:0]     header_second_slot;
    wire [ENTRIES-1:0]     header_slot;

    assign free = ~entry_valid & ~write_entry;

    slice_first_one #(
        .WIDTH (ENTRIES)
    ) u_first_free (
        .request (free),
        .grant   (first_free)
    );

    assign first_found = |free;

    slice_first_one #(
        .WIDTH (ENTRIES)
    ) u_second_free (
        .request (free & ~first_free),
        .grant   (second_free)
    );

    assign second_found = |(free & ~first_free);

    assign first_allowed  = first_found & (~lookup_lookahead | lookahead_one);
    assign second_allowed = second_found & (~lookup_lookahead | lookahead_two);
    assign first_place    = first_free & {ENTRIES{first_allowed}};
    assign second_place   = second_free & {ENTRIES{second_allowed}};

    assign pixel_unrecorded  = lookup_pixel & ~pixel_any;
    assign header_unrecorded = lookup_header & ~header_any;

    assign pixel_slot         = pixel_unrecorded ? first_place : {ENTRIES{1'b0}};
    assign header_first_slot  = header_unrecorded ? first_place : {ENTRIES{1'b0}};
    assign header_second_slot = header_unrecorded ? second_place : {ENTRIES{1'b0}};

    // the header takes the second free entry when the pixel half takes one
    assign header_slot = pixel_unrecorded ? header_second_slot : header_first_slot;

    assign alloc_pixel  = pixel_sram_hit ? {ENTRIES{1'b0}} : pixel_slot;
    assign alloc_header = header_sram_hit ? {ENTRIES{1'b0}} : (pixel_sram_hit ? header_first_slot : header_slot);

    // ------------------------------------------------------------------------
    // Outcome of each half
    // ------------------------------------------------------------------------

    // Both outcomes are those of an SRAM miss of both halves. The slice
    // replaces them by a hit after its result registers, and records the
    // header half in the last entry that it may take when the pixel half
    // hit there.
    wire       header_gets_entry;

    assign header_gets_entry = header_unrecorded & (pixel_unrecorded ? second_allowed : first_allowed);
    assign header_last_entry = header_unrecorded & pixel_unrecorded & first_allowed & ~second_allowed;

    always @(*) begin
        pixel_table_fault = 1'b0;
        if (pixel_filled) begin
            pixel_table_state = STATE_HIT;
        end else if (pixel_pending & fill_on_pixel) begin
            pixel_table_state = STATE_HIT;
            pixel_table_fault = fill_fault;
        end else if (pixel_pending | (pixel_unrecorded & first_allowed)) begin
            pixel_table_state = STATE_RECORDED;
        end else begin
            pixel_table_state = STATE_NOT_RECORDED;
        end
    end

    always @(*) begin
        header_table_fault = 1'b0;
        if (header_filled) begin
            header_table_state = STATE_HIT;
        end else if (header_pending & fill_on_header) begin
            header_table_state = STATE_HIT;
            header_table_fault = fill_fault;
        end else if (header_pending | header_gets_entry) begin
            header_table_state = STATE_RECORDED;
        end else begin
            header_table_state = STATE_NOT_RECORDED;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
            reg  [1:0]           state;
            reg                  kind;
            reg  [35:0]          vpn;
            reg  [3:0]           sid;
            reg  [27:0]          ppn;
            reg  [33:0]          comp;
            reg  [AGE_WIDTH-1:0] age;
            wire [35:0]          compare_vpn;
            wire                 vpn_match;
            wire                 write_match;
            wire                 write_raise;
            wire                 stale;
            wire                 fill_keep;
            wire                 freed;
            wire                 request_clk;
            wire                 fill_clk;

            assign entry_header[e]  = kind;
            assign state_waiting[e] = (state == WAITING);
            assign entry_waiting[e] = entry_valid[e] & state_waiting[e];
            assign entry_sent[e]    = entry_valid[e] & (state == SENT);
            assign entry_filled[e]  = entry_valid[e] & (state == FILLED);
            assign entry_vpn[36*e +: 36] = vpn;
            assign entry_sid[4*e +: 4]   = sid;
            assign entry_ppn[28*e +: 28] = ppn;
            assign entry_comp[34*e +: 34] = comp;

            // lookup and fill compares
            assign compare_vpn      = kind ? lookup_header_vpn : lookup_pixel_vpn;
            assign vpn_match        = (vpn == compare_vpn);
            assign pixel_match[e]   = lookup_pixel & entry_valid[e] & ~kind & vpn_match;
            assign header_match[e]  = lookup_header & entry_valid[e] & kind & vpn_match;
            assign write_match      = (write_pixel[e] & write_pixel_match) | (write_header[e] & write_header_match);
            assign write_raise      = ~lookup_lookahead & write_match;
            assign fill_match[e]    = (fill_valid & (entry_waiting[e] | entry_sent[e]) & (kind == fill_header) & (vpn == fill_vpn)) |
                                      (write_pixel[e] & write_fill_pixel) | (write_header[e] & write_fill_header);
            assign class_raise[e]   = ~lookup_lookahead & (pixel_match[e] | header_match[e]);
            assign walk_taken[e]    = walk_valid & walk_grant & walk_pick[e];

            // an entry being written is fresh
            assign stale     = entry_stale[e] & ~write_entry[e];
            assign fill_keep = fill_match[e] & ~stale & ~fill_fault & ~inv_valid;
            assign freed     = (fill_match[e] & ~fill_keep) | (entry_filled[e] & (inv_valid | (engine_done & engine_select[e])));

            // control
            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid[e] <= 1'b0;
                end else if (write_entry[e] & ~freed) begin
                    entry_valid[e] <= 1'b1;
                end else if (freed) begin
                    entry_valid[e] <= 1'b0;
                end
            end

            // A free entry rests in the waiting state, so the write sets
            // only the valid bit and the request fields.
            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= WAITING;
                end else if (freed) begin
                    state <= WAITING;
                end else if (fill_match[e]) begin
                    state <= FILLED;
                end else if (!link_up) begin
                    if (state == SENT) begin
                        state <= WAITING;
                    end
                end else if (walk_taken[e] & (state == WAITING)) begin
                    state <= SENT;
                end
            end

            always @(posedge clk) begin
                if (entry_valid[e]) begin
                    entry_stale[e]     <= entry_stale[e] | inv_valid;
                    entry_lookahead[e] <= entry_lookahead[e] & ~class_raise[e];
                end else begin
                    entry_stale[e]     <= inv_valid;
                    entry_lookahead[e] <= write_lookahead & ~write_raise;
                end
            end

            // request fields
            clock_gate u_request_gate (
                .clk         (clk),
                .enable      (write_entry[e]),
                .test_enable (test_mode),
                .gated_clk   (request_clk)
            );

            always @(posedge request_clk) begin
                kind <= write_header[e];
                vpn  <= write_header[e] ? write_header_vpn : write_pixel_vpn;
                sid  <= write_sid;
            end

            // fill data
            clock_gate u_fill_gate (
                .clk         (clk),
                .enable      (fill_keep),
                .test_enable (test_mode),
                .gated_clk   (fill_clk)
            );

            always @(posedge fill_clk) begin
                ppn  <= fill_ppn;
                comp <= fill_comp;
            end

            // cycles waited for the SRAM write
            always @(posedge clk) begin
                if (fill_keep) begin
                    age <= {AGE_WIDTH{1'b0}};
                end else if (entry_filled[e] & (age != FILL_AGE_LIMIT[AGE_WIDTH-1:0])) begin
                    age <= age + {{(AGE_WIDTH-1){1'b0}}, 1'b1};
                end
            end

            assign age_limit[e] = entry_filled[e] & (age == FILL_AGE_LIMIT[AGE_WIDTH-1:0]);

            // Bit j of a row is set when entry j was allocated, or filled, before
            // this entry. Entries allocated in one cycle tie, and the lower
            // index, which is the pixel half, goes first. An entry being
            // written is younger than every valid entry.
            for (j = 0; j < ENTRIES; j = j + 1) begin : gen_order
                if (j == e) begin : gen_self
                    assign offer_older[ENTRIES*e + j]    = 1'b0;
                    assign filled_earlier[ENTRIES*e + j] = 1'b0;
                end else begin : gen_pair
                    reg allocated_before;
                    reg filled_before;

                    always @(posedge clk) begin
                        if (entry_valid[e]) begin
                            allocated_before <= allocated_before & entry_valid[j];
                        end else begin
                            allocated_before <= entry_valid[j];
                        end
                    end

                    always @(posedge clk) begin
                        if (entry_filled[e]) begin
                            filled_before <= filled_before & entry_filled[j];
                        end else begin
                            filled_before <= entry_filled[j];
                        end
                    end

                    assign offer_older[ENTRIES*e + j]    = write_entry[e] ? entry_valid[j] : allocated_before;
                    assign filled_earlier[ENTRIES*e + j] = filled_before;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Walk offer
    // ------------------------------------------------------------------------

    // The offer for the next cycle is chosen twice, with and without the
    // entry now offered. A class raise reaches the offer one cycle later.
    wire [ENTRIES-1:0]     offer_waiting;
    wire [ENTRIES-1:0]     offer_lookahead;
    wire [ENTRIES-1:0]     keep_candidate;
    wire [ENTRIES-1:0]     next_candidate;
    wire [ENTRIES-1:0]     keep_pick;
    wire [ENTRIES-1:0]     next_pick;
    wire                   keep_demand;
    wire                   next_demand;
    reg  [35:0]            keep_vpn;
    reg  [35:0]            next_vpn;
    wire                   keep_header;
    wire                   next_header;

    assign offer_waiting   = (entry_valid | write_entry) & state_waiting;
    assign offer_lookahead = (entry_lookahead & ~write_entry) | (write_entry & {ENTRIES{write_lookahead}});
    assign keep_candidate  = offer_waiting;
    assign next_candidate  = offer_waiting & ~(walk_pick & {ENTRIES{walk_valid}});

    slice_oldest #(
        .ENTRIES (ENTRIES)
    ) u_keep_oldest (
        .candidate (keep_candidate),
        .lookahead (offer_lookahead),
        .older     (offer_older),
        .pick      (keep_pick),
        .demand    (keep_demand)
    );

    slice_oldest #(
        .ENTRIES (ENTRIES)
    ) u_next_oldest (
        .candidate (next_candidate),
        .lookahead (offer_lookahead),
        .older     (offer_older),
        .pick      (next_pick),
        .demand    (next_demand)
    );

    // an entry being written takes its VPN from the write port
    always @(*) begin
        keep_vpn = ({36{|(keep_pick & write_pixel)}} & write_pixel_vpn) | ({36{|(keep_pick & write_header)}} & write_header_vpn);
        next_vpn = ({36{|(next_pick & write_pixel)}} & write_pixel_vpn) | ({36{|(next_pick & write_header)}} & write_header_vpn);
        for (i = 0; i < ENTRIES; i = i + 1) begin
            keep_vpn = keep_vpn | ({36{keep_pick[i] & ~write_entry[i]}} & entry_vpn[36*i +: 36]);
            next_vpn = next_vpn | ({36{next_pick[i] & ~write_entry[i]}} & entry_vpn[36*i +: 36]);
        end
    end

    assign keep_header = |(keep_pick & ((entry_header & ~write_entry) | write_header));
    assign next_header = |(next_pick & ((entry_header & ~write_entry) | write_header));

    // Both offers are registered, and the grant is registered to select
    // between them in the next cycle. The grant then reaches only this flop
    // and the state of the offered entry.
    reg                walk_granted;
    reg                keep_valid;
    reg                next_valid;
    reg  [ENTRIES-1:0] keep_offer;
    reg  [ENTRIES-1:0] next_offer;
    reg                keep_offer_header;
    reg                next_offer_header;
    reg                keep_offer_lookahead;
    reg                next_offer_lookahead;
    reg  [35:0]        keep_offer_vpn;
    reg  [35:0]        next_offer_vpn;

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_granted <= 1'b0;
            keep_valid   <= 1'b0;
            next_valid   <= 1'b0;
        end else begin
            walk_granted <= walk_grant;
            keep_valid   <= |keep_candidate;
            next_valid   <= |next_candidate;
        end
    end

    always @(posedge clk) begin
        keep_offer           <= keep_pick;
        next_offer           <= next_pick;
        keep_offer_header    <= keep_header;
        next_offer_header    <= next_header;
        keep_offer_lookahead <= ~keep_demand;
        next_offer_lookahead <= ~next_demand;
        keep_offer_vpn       <= keep_vpn;
        next_offer_vpn       <= next_vpn;
    end

    assign walk_valid     = walk_granted ? next_valid : keep_valid;
    assign walk_pick      = walk_granted ? next_offer : keep_offer;
    assign walk_header    = walk_granted ? next_offer_header : keep_offer_header;
    assign walk_lookahead = walk_granted ? next_offer_lookahead : keep_offer_lookahead;
    assign walk_vpn       = walk_granted ? next_offer_vpn : keep_offer_vpn;

    // ------------------------------------------------------------------------
    // Oldest fill for the fill engine
    // ------------------------------------------------------------------------

    reg [ENTRIES-1:0] oldest_filled;
    reg [6:0]         oldest_set;

    always @(*) begin
        oldest_set = 7'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            oldest_filled[i] = entry_filled[i] & ~|(entry_filled & filled_earlier[ENTRIES*i +: ENTRIES]);
            oldest_set       = oldest_set | ({7{oldest_filled[i]}} & entry_vpn[36*i + 3 +: 7]);
        end
    end

    slice_onehot_index #(
        .WIDTH       (ENTRIES),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_oldest_index (
        .onehot (oldest_filled),
        .index  (oldest_filled_index)
    );

    assign oldest_filled_valid  = |entry_filled;

    assign oldest_filled_header = |(oldest_filled & entry_header);
    assign oldest_filled_set    = oldest_set;

    // ------------------------------------------------------------------------
    // Entry read by the fill engine
    // ------------------------------------------------------------------------

    genvar k;

    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : gen_engine_select
            assign engine_select[k] = (engine_index == k[INDEX_WIDTH-1:0]);
        end
    endgenerate

    assign engine_live = |(engine_select & entry_filled);

    always @(*) begin
        engine_tag  = 27'd0;
        engine_sid  = 4'd0;
        engine_ppn  = 28'd0;
        engine_comp = 34'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            engine_tag  = engine_tag | ({27{engine_select[i]}} & entry_vpn[36*i + 9 +: 27]);
            engine_sid  = engine_sid | ({4{engine_select[i]}} & entry_sid[4*i +: 4]);
            engine_ppn  = engine_ppn | ({28{engine_select[i]}} & entry_ppn[28*i +: 28]);
            engine_comp = engine_comp | ({34{engine_select[i]}} & entry_comp[34*i +: 34]);
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always @(*) begin
        used_count = 4'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            used_count = used_count + {3'd0, entry_valid[i] | write_entry[i]};
        end
    end

    assign walk_waiting = |offer_waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_stall <= 1'b0;
        end else begin
            fill_stall <= |age_limit;
        end
    end

endmodule
