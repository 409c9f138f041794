// ============================================================================
// slice_pair_tracker.v : paired misses, completions, replays, status
// ============================================================================

module slice_pair_tracker #(
    parameter ENTRIES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        resolve_valid,
    input  wire        resolve_lookahead,
    input  wire [1:0]  resolve_port,
    input  wire [3:0]  resolve_tag,
    input  wire [3:0]  resolve_sid,
    input  wire        resolve_stale,
    input  wire [35:0] resolve_pixel_vpn,
    input  wire [35:0] resolve_header_vpn,
    input  wire [1:0]  next_port,
    input  wire [3:0]  next_sid,
    input  wire [35:0] next_pixel_vpn,
    input  wire [35:0] next_header_vpn,
    input  wire        local_pixel,
    input  wire [1:0]  local_pixel_state,
    input  wire        local_pixel_fault,
    input  wire [27:0] local_pixel_ppn,
    input  wire [33:0] local_comp,
    input  wire        local_header,
    input  wire [1:0]  local_header_state,
    input  wire        local_header_fault,
    input  wire [27:0] local_header_ppn,
    input  wire [1:0]  pr_state,
    input  wire        pr_fault,
    input  wire [27:0] pr_ppn,
    input  wire [33:0] pr_comp,

    input  wire        fill_valid,
    input  wire        fill_header,
    input  wire        fill_fault,
    input  wire [35:0] fill_vpn,
    input  wire [27:0] fill_ppn,
    input  wire [33:0] fill_comp,
    input  wire        inv_valid,

    output reg         rp_valid,
    output reg  [1:0]  rp_port,
    output reg  [3:0]  rp_tag,

    output reg         cp_valid,
    input  wire        cp_ready,
    output reg  [1:0]  cp_port,
    output reg  [3:0]  cp_tag,
    output reg         cp_pixel_fault,
    output reg         cp_header_fault,
    output reg  [27:0] cp_pixel_ppn,
    output reg  [27:0] cp_header_ppn,
    output reg  [33:0] cp_comp,

    input  wire [3:0]  miss_used,
    input  wire        walk_waiting,
    input  wire        fill_stall,
    output wire [27:0] status_word
);

    localparam STATE_HIT          = 2'd0;
    localparam STATE_NOT_RECORDED = 2'd2;

    localparam LOOKAHEAD_CAP = ENTRIES / 2;

    integer i;
    integer t;
    genvar  e;

    reg  [ENTRIES-1:0]    entry_valid;
    reg  [ENTRIES-1:0]    entry_lookahead;
    reg  [ENTRIES-1:0]    entry_stale;
    reg  [ENTRIES-1:0]    pixel_arrived;
    reg  [ENTRIES-1:0]    header_arrived;
    wire [4*ENTRIES-1:0]  entry_low_index;
    wire [ENTRIES-1:0]    entry_has_tag;
    wire [2*ENTRIES-1:0]  entry_port;
    wire [ENTRIES-1:0]    entry_pixel_fault;
    wire [ENTRIES-1:0]    entry_header_fault;
    wire [28*ENTRIES-1:0] entry_pixel_ppn;
    wire [28*ENTRIES-1:0] entry_header_ppn;
    wire [34*ENTRIES-1:0] entry_comp;
    wire [ENTRIES-1:0]    merge_match;
    wire [ENTRIES-1:0]    free_entry;
    wire [ENTRIES-1:0]    cp_select;
    wire                  cp_load;
    reg                   taken;
    reg  [ENTRIES-1:0]    taken_entry;
    reg  [3:0]            taken_tag;
    wire [15:0]           taken_bit;

    // ------------------------------------------------------------------------
    // Halves of the home pair
    // ------------------------------------------------------------------------

    // Nets marked keep are used by the B0 header-fault flag, a metal change.
    wire [1:0]  resolve_pixel_state;
    (* keep *)
    wire        resolve_pixel_fault;
    wire [27:0] resolve_pixel_ppn;
    wire [33:0] resolve_comp;
    wire [1:0]  resolve_header_state;
    (* keep *)
    wire        resolve_header_fault;
    wire [27:0] resolve_header_ppn;

    assign resolve_pixel_state  = local_pixel ? local_pixel_state : pr_state;
    assign resolve_pixel_fault  = local_pixel ? local_pixel_fault : pr_fault;
    assign resolve_pixel_ppn    = local_pixel ? local_pixel_ppn : pr_ppn;
    assign resolve_comp         = local_pixel ? local_comp : pr_comp;
    assign resolve_header_state = local_header ? local_header_state : pr_state;
    assign resolve_header_fault = local_header ? local_header_fault : pr_fault;
    assign resolve_header_ppn   = local_header ? local_header_ppn : pr_ppn;

    // ------------------------------------------------------------------------
    // Home slice action
    // ------------------------------------------------------------------------

    wire       pixel_hit;
    wire       header_hit;
    (* keep *)
    wire       pair_resolved;
    wire       pair_lost;
    wire       pair_waits;
    wire       demand;
    wire       merge_any;
    wire       free_found;
    reg  [4:0] lookahead_count;
    wire       room;
    wire       allocate;
    wire       merge;
    wire       replay;
    wire [15:0] resolve_tag_bit;

    assign pixel_hit     = (resolve_pixel_state == STATE_HIT);
    assign header_hit    = (resolve_header_state == STATE_HIT);
    assign pair_resolved = resolve_valid & pixel_hit & header_hit;
    assign pair_lost     = resolve_valid & ~pair_resolved & ((resolve_pixel_state == STATE_NOT_RECORDED) | (resolve_header_state == STATE_NOT_RECORDED));
    assign pair_waits    = resolve_valid & ~pair_resolved & ~pair_lost;
    assign demand        = ~resolve_lookahead;
    assign merge_any     = |merge_match;

    always @(*) begin
        lookahead_count = 5'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            lookahead_count = lookahead_count + {4'd0, entry_valid[i] & entry_lookahead[i]};
        end
    end

    slice_first_one #(
        .WIDTH (ENTRIES)
    ) u_free (
        .request (~entry_valid),
        .grant   (free_entry)
    );

    assign free_found = ~&entry_valid;

    assign room     = free_found & (demand | (lookahead_count < LOOKAHEAD_CAP[4:0]));
    assign allocate = pair_waits & ~merge_any & room;
    assign merge    = pair_waits & merge_any & demand;
    assign replay   = demand & (pair_lost | (pair_waits & ~merge_any & ~room));

    assign resolve_tag_bit = 16'd1 << resolve_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            rp_valid <= 1'b0;
        end else begin
            rp_valid <= replay;
        end
    end

    always @(posedge clk) begin
        rp_port <= resolve_port;
        rp_tag  <= resolve_tag;
    end

    // ------------------------------------------------------------------------
    // Fill history and halves of a new entry
    // ------------------------------------------------------------------------

    reg         history_valid;
    reg         history_header;
    reg         history_fault;
    reg  [35:0] history_vpn;
    reg  [27:0] history_ppn;
    reg  [33:0] history_comp;
    wire        history_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            history_valid <= 1'b0;
        end else begin
            history_valid <= fill_valid;
        end
    end

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (fill_valid),
        .test_enable (test_mode),
        .gated_clk   (history_clk)
    );

    always @(posedge history_clk) begin
        history_header <= fill_header;
        history_fault  <= fill_fault;
        history_vpn    <= fill_vpn;
        history_ppn    <= fill_ppn;
        history_comp   <= fill_comp;
    end

    wire        bus_pixel;
    wire        bus_header;
    wire        old_pixel;
    wire        old_header;
    wire        new_pixel_arrived;
    wire        new_header_arrived;
    reg         new_pixel_fault;
    reg  [27:0] new_pixel_ppn;
    reg  [33:0] new_comp;
    reg         new_header_fault;
    reg  [27:0] new_header_ppn;

    assign bus_pixel  = fill_valid & ~fill_header & (fill_vpn == resolve_pixel_vpn);
    assign bus_header = fill_valid & fill_header & (fill_vpn == resolve_header_vpn);
    assign old_pixel  = history_valid & ~history_header & (history_vpn == resolve_pixel_vpn);
    assign old_header = history_valid & history_header & (history_vpn == resolve_header_vpn);

    assign new_pixel_arrived  = pixel_hit | bus_pixel | old_pixel;
    assign new_header_arrived = header_hit | bus_header | old_header;

    always @(*) begin
        if (pixel_hit) begin
            new_pixel_fault = resolve_pixel_fault;
            new_pixel_ppn   = resolve_pixel_ppn;
            new_comp        = resolve_comp;
        end else if (bus_pixel) begin
            new_pixel_fault = fill_fault;
            new_pixel_ppn   = fill_ppn;
            new_comp        = fill_comp;
        end else begin
            new_pixel_fault = history_fault;
            new_pixel_ppn   = history_ppn;
            new_comp        = history_comp;
        end
    end

    always @(*) begin
        if (header_hit) begin
            new_header_fault = resolve_header_fault;
            new_header_ppn   = resolve_header_ppn;
        end else if (bus_header) begin
            new_header_fault = fill_fault;
            new_header_ppn   = fill_ppn;
        end else begin
            new_header_fault = history_fault;
            new_header_ppn   = history_ppn;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire next_same_pages;

    assign next_same_pages = (resolve_port == next_port) & (resolve_sid == next_sid) &
                             (resolve_pixel_vpn == next_pixel_vpn) & (resolve_header_vpn == next_header_vpn);

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
            reg  [15:0] mask;
            reg  [1:0]  port;
            reg  [3:0]  sid;
            reg  [35:0] pixel_vpn;
            reg  [35:0] header_vpn;
            reg         pixel_fault;
            reg  [27:0] pixel_ppn;
            reg  [33:0] comp;
            reg         header_fault;
            reg  [27:0] header_ppn;
            wire        any_tag;
            wire [15:0] live_mask;
            wire [15:0] low_tag;
            reg  [3:0]  low_index;
            wire        entry_allocate;
            wire        entry_merge;
            reg         same_pages;
            wire        fill_pixel;
            wire        fill_header_half;
            wire        pixel_load;
            wire        header_load;
            wire        request_clk;
            wire        pixel_clk;
            wire        header_clk;

            assign entry_allocate   = allocate & free_entry[e];
            assign entry_merge      = merge & merge_match[e];
            assign merge_match[e]   = entry_valid[e] & ~entry_stale[e] & same_pages;
            assign fill_pixel       = fill_valid & entry_valid[e] & ~fill_header & (pixel_vpn == fill_vpn) & ~pixel_arrived[e];
            assign fill_header_half = fill_valid & entry_valid[e] & fill_header & (header_vpn == fill_vpn) & ~header_arrived[e];

            // The entry is compared with the next pair a cycle ahead. An
            // entry allocated now takes the compare of the pair that
            // allocates it.
            always @(posedge clk) begin
                if (entry_allocate) begin
                    same_pages <= next_same_pages;
                end else begin
                    same_pages <= (port == next_port) & (sid == next_sid) & (pixel_vpn == next_pixel_vpn) & (header_vpn == next_header_vpn);
                end
            end

            assign live_mask        = mask & ~({16{taken & taken_entry[e]}} & taken_bit);
            assign any_tag          = |live_mask;
            assign pixel_load       = (entry_allocate & new_pixel_arrived) | fill_pixel;
            assign header_load      = (entry_allocate & new_header_arrived) | fill_header_half;

            // control
            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid[e] <= 1'b0;
                end else if (entry_allocate) begin
                    entry_valid[e] <= 1'b1;
                end else if (pixel_arrived[e] & header_arrived[e] & ~any_tag & ~entry_merge) begin
                    entry_valid[e] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (entry_allocate) begin
                    entry_lookahead[e] <= resolve_lookahead;
                    entry_stale[e]     <= resolve_stale | inv_valid;
                    pixel_arrived[e]   <= new_pixel_arrived;
                    header_arrived[e]  <= new_header_arrived;
                    mask               <= demand ? resolve_tag_bit : 16'd0;
                end else begin
                    entry_lookahead[e] <= entry_lookahead[e] & ~entry_merge;
                    entry_stale[e]     <= entry_stale[e] | inv_valid;
                    pixel_arrived[e]   <= pixel_arrived[e] | fill_pixel;
                    header_arrived[e]  <= header_arrived[e] | fill_header_half;
                    mask               <= live_mask | ({16{entry_merge}} & resolve_tag_bit);
                end
            end

            // pair identity
            clock_gate u_request_gate (
                .clk         (clk),
                .enable      (entry_allocate),
                .test_enable (test_mode),
                .gated_clk   (request_clk)
            );

            always @(posedge request_clk) begin
                port       <= resolve_port;
                sid        <= resolve_sid;
                pixel_vpn  <= resolve_pixel_vpn;
                header_vpn <= resolve_header_vpn;
            end

            // pixel half
            clock_gate u_pixel_gate (
                .clk         (clk),
                .enable      (pixel_load),
                .test_enable (test_mode),
                .gated_clk   (pixel_clk)
            );

            always @(posedge pixel_clk) begin
                if (fill_pixel) begin
                    pixel_fault <= fill_fault;
                    pixel_ppn   <= fill_ppn;
                    comp        <= fill_comp;
                end else begin
                    pixel_fault <= new_pixel_fault;
                    pixel_ppn   <= new_pixel_ppn;
                    comp        <= new_comp;
                end
            end

            // header half
            clock_gate u_header_gate (
                .clk         (clk),
                .enable      (header_load),
                .test_enable (test_mode),
                .gated_clk   (header_clk)
            );

            always @(posedge header_clk) begin
                if (fill_header_half) begin
                    header_fault <= fill_fault;
                    header_ppn   <= fill_ppn;
                end else begin
                    header_fault <= new_header_fault;
                    header_ppn   <= new_header_ppn;
                end
            end

            // lowest tag, taken by the next completion of this entry
            slice_first_one #(
                .WIDTH (16)
            ) u_low_tag (
                .request (live_mask),
                .grant   (low_tag)
            );

            always @(*) begin
                low_index = 4'd0;
                for (t = 0; t < 16; t = t + 1) begin
                    low_index = low_index | ({4{low_tag[t]}} & t[3:0]);
                end
            end

            assign entry_low_index[4*e +: 4]    = low_index;
            assign entry_has_tag[e]             = any_tag;
            assign entry_port[2*e +: 2]         = port;
            assign entry_pixel_fault[e]         = pixel_fault;
            assign entry_header_fault[e]        = header_fault;
            assign entry_pixel_ppn[28*e +: 28]  = pixel_ppn;
            assign entry_header_ppn[28*e +: 28] = header_ppn;
            assign entry_comp[34*e +: 34]       = comp;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Completion select, round robin over entries
    // ------------------------------------------------------------------------

    // Each entry finds its own lowest tag, so the select feeds only the data
    // mux and the tag clear of the chosen entry. The round robin keeps the
    // entries above the last one chosen as a mask.
    reg  [ENTRIES-1:0]     cp_ready_entry;
    reg  [ENTRIES-1:0]     cp_after;
    reg  [ENTRIES-1:0]     select_above;
    wire                   later_found;
    wire [ENTRIES-1:0]     later_select;
    wire                   any_found;
    wire [ENTRIES-1:0]     any_select;
    (* keep *)
    wire                   completion_taken;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            cp_ready_entry[i] = entry_valid[i] & pixel_arrived[i] & header_arrived[i] & entry_has_tag[i];
        end
    end

    slice_first_one #(
        .WIDTH (ENTRIES)
    ) u_later (
        .request (cp_ready_entry & cp_after),
        .grant   (later_select)
    );

    assign later_found = |(cp_ready_entry & cp_after);

    slice_first_one #(
        .WIDTH (ENTRIES)
    ) u_any (
        .request (cp_ready_entry),
        .grant   (any_select)
    );

    assign any_found = |cp_ready_entry;

    assign cp_select = later_found ? later_select : any_select;

    always @(*) begin
        select_above[0] = 1'b0;
        for (i = 1; i < ENTRIES; i = i + 1) begin
            select_above[i] = select_above[i-1] | cp_select[i-1];
        end
    end

    reg [1:0]  select_port;
    reg [3:0]  select_tag;
    reg        select_pixel_fault;
    reg        select_header_fault;
    reg [27:0] select_pixel_ppn;
    reg [27:0] select_header_ppn;
    reg [33:0] select_comp;

    always @(*) begin
        select_port         = 2'd0;
        select_tag          = 4'd0;
        select_pixel_fault  = 1'b0;
        select_header_fault = 1'b0;
        select_pixel_ppn    = 28'd0;
        select_header_ppn   = 28'd0;
        select_comp         = 34'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            select_port         = select_port | ({2{cp_select[i]}} & entry_port[2*i +: 2]);
            select_tag          = select_tag | ({4{cp_select[i]}} & entry_low_index[4*i +: 4]);
            select_pixel_fault  = select_pixel_fault | (cp_select[i] & entry_pixel_fault[i]);
            select_header_fault = select_header_fault | (cp_select[i] & entry_header_fault[i]);
            select_pixel_ppn    = select_pixel_ppn | ({28{cp_select[i]}} & entry_pixel_ppn[28*i +: 28]);
            select_header_ppn   = select_header_ppn | ({28{cp_select[i]}} & entry_header_ppn[28*i +: 28]);
            select_comp         = select_comp | ({34{cp_select[i]}} & entry_comp[34*i +: 34]);
        end
    end

    // ------------------------------------------------------------------------
    // Completion register
    // ------------------------------------------------------------------------

    wire cp_clk;

    assign completion_taken = cp_valid & cp_ready;
    assign cp_load          = (~cp_valid | cp_ready) & any_found;

    always @(posedge clk) begin
        if (!rst_n) begin
            cp_valid <= 1'b0;
            cp_after <= {{(ENTRIES-1){1'b1}}, 1'b0};
        end else if (cp_load) begin
            cp_valid <= 1'b1;
            cp_after <= select_above;
        end else if (completion_taken) begin
            cp_valid <= 1'b0;
        end
    end

    // The tag of a completion is cleared from its entry in the next cycle,
    // and the entries see their masks with that tag removed until then. This
    // keeps cp_ready off the masks. A merge of the same tag in the load cycle
    // keeps the bit, as a merge wins over a clear.
    wire same_tag_merged;

    assign same_tag_merged = merge & (|(cp_select & merge_match)) & (resolve_tag == select_tag);

    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 1'b0;
        end else begin
            taken <= cp_load & ~same_tag_merged;
        end
    end

    always @(posedge clk) begin
        taken_entry <= cp_select;
        taken_tag   <= select_tag;
    end

    assign taken_bit = 16'd1 << taken_tag;

    clock_gate u_cp_gate (
        .clk         (clk),
        .enable      (cp_load),
        .test_enable (test_mode),
        .gated_clk   (cp_clk)
    );

    always @(posedge cp_clk) begin
        cp_port         <= select_port;
        cp_tag          <= select_tag;
        cp_pixel_fault  <= select_pixel_fault;
        cp_header_fault <= select_header_fault;
        cp_pixel_ppn    <= select_pixel_ppn;
        cp_header_ppn   <= select_header_ppn;
        cp_comp         <= select_comp;
    end

    // ------------------------------------------------------------------------
    // Status register
    // ------------------------------------------------------------------------

    reg [4:0] pair_used;
    reg [4:0] status_pairs;
    reg [3:0] status_misses;
    reg       status_stall;
    reg       status_walk;

    always @(*) begin
        pair_used = 5'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            pair_used = pair_used + {4'd0, entry_valid[i]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            status_pairs  <= 5'd0;
            status_misses <= 4'd0;
            status_stall  <= 1'b0;
            status_walk   <= 1'b0;
        end else begin
            status_pairs  <= pair_used;
            status_misses <= miss_used;
            status_stall  <= fill_stall;
            status_walk   <= walk_waiting;
        end
    end

    // Bit 0 reads zero in A0. The B0 header-fault flag is built from spare
    // cells on pair_resolved, completion_taken and the fault nets of both halves.
    assign status_word = {16'd0, status_walk, status_stall, status_misses, status_pairs, 1'b0};

endmodule
