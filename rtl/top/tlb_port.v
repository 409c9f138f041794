// ============================================================================
// tlb_port.v : client port unit
// ============================================================================

module tlb_port #(
    parameter [1:0] PORT = 2'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // client
    input  wire         req_valid,
    output wire         req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [95:0]  rsp_data,

    // common state
    input  wire [1:0]   rotation,
    input  wire         fill_stall,
    input  wire [3:0]   desc_accepts,
    input  wire         hold_clear_inv,
    input  wire [10:0]  top_status,
    output wire         desc_write_accept,

    // descriptor table
    output wire [15:0]  desc_read_select,
    input  wire         desc_valid,
    input  wire [35:0]  desc_pixel_base,
    input  wire [35:0]  desc_header_base,
    input  wire [3:0]   desc_ratio,
    input  wire [3:0]   desc_distance,
    output wire         desc_write_valid,
    output wire [15:0]  desc_write_select,
    output wire [3:0]   desc_write_field,
    output wire [47:0]  desc_write_value,

    // demand candidate
    output reg          dem_valid,
    output reg  [8:0]   dem_need,
    output reg  [7:0]   dem_pixel_mask,
    output reg  [7:0]   dem_header_mask,
    output reg  [7:0]   dem_home_mask,
    output reg          dem_status,
    output reg  [3:0]   dem_tag,
    output reg  [3:0]   dem_sid,
    output reg  [35:0]  dem_pixel_vpn,
    output reg  [35:0]  dem_header_vpn,
    output reg          dem_inv_all,
    output wire [8:0]   dem_need_next,
    input  wire         dem_grant,

    // lookahead candidate
    output reg          la_valid,
    output wire [7:0]   la_need_next,
    output reg  [7:0]   la_pixel_mask,
    output reg  [7:0]   la_header_mask,
    output reg  [7:0]   la_home_mask,
    output reg  [3:0]   la_sid,
    output reg  [35:0]  la_pixel_vpn,
    output reg  [35:0]  la_header_vpn,
    input  wire         la_grant,

    // slice results in cycle 4
    input  wire [15:0]  rs_pixel_state,
    input  wire [7:0]   rs_pixel_fault,
    input  wire [223:0] rs_pixel_ppn,
    input  wire [271:0] rs_comp,
    input  wire [15:0]  rs_header_state,
    input  wire [7:0]   rs_header_fault,
    input  wire [223:0] rs_header_ppn,

    // peer outcome for the home slice, demand and lookahead lanes: the
    // header half of another slice (cycle 3 selects) or the hold data
    output reg  [7:0]   dem_slice_home,
    output reg  [7:0]   dem_slice_sel,
    output reg  [7:0]   la_slice_home,
    output reg  [7:0]   la_slice_sel,
    output wire [7:0]   dem_hold_home,
    output wire [1:0]   dem_hold_state,
    output wire [27:0]  dem_hold_ppn,
    output wire [33:0]  dem_hold_comp,
    output wire [7:0]   la_hold_home,
    output wire [1:0]   la_hold_state,
    output wire [27:0]  la_hold_ppn,
    output wire [33:0]  la_hold_comp,

    // replays and completions
    input  wire [15:0]  replay_set,
    input  wire         replay_arrive,
    input  wire         cp_offer,
    input  wire         cp_take,
    input  wire         cp_store,
    input  wire [95:0]  cp_response,
    output wire         cp_allow
);

    localparam [2:0] KIND_LOOKUP       = 3'd0;
    localparam [2:0] KIND_FAULT        = 3'd1;
    localparam [2:0] KIND_DESC         = 3'd2;
    localparam [2:0] KIND_INV          = 3'd3;
    localparam [2:0] KIND_STATUS_SLICE = 3'd4;
    localparam [2:0] KIND_STATUS_TOP   = 3'd5;
    localparam [2:0] KIND_STATUS_NONE  = 3'd6;

    localparam [1:0] PEER_NONE   = 2'd0;
    localparam [1:0] PEER_HEADER = 2'd1;
    localparam [1:0] PEER_PIXEL  = 2'd2;

    localparam [1:0] STATE_HIT          = 2'd0;
    localparam [1:0] STATE_NOT_RECORDED = 2'd2;

    genvar t;
    integer s;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // hold registers
    reg         pixel_tag_valid;
    reg  [3:0]  pixel_tag_sid;
    reg  [35:0] pixel_tag_page;
    reg  [2:0]  pixel_gen;
    reg  [7:0]  pixel_current;
    reg  [7:0]  pixel_present;
    wire [495:0] pixel_slots;
    reg         header_tag_valid;
    reg  [3:0]  header_tag_sid;
    reg  [35:0] header_tag_page;
    reg  [14:0] header_tag_mask;
    reg  [2:0]  header_gen;
    reg  [7:0]  header_current;
    reg  [7:0]  header_present;
    wire [223:0] header_slots;

    // decode register
    reg         d_valid;
    reg  [1:0]  d_opcode;
    reg  [3:0]  d_tag;
    reg  [3:0]  d_select;
    reg  [15:0] d_select_onehot;
    reg  [3:0]  d_field;
    reg  [47:0] d_value;
    reg         d_replay;
    reg  [35:0] d_replay_header;
    wire        d_follow_pixel;
    wire        d_follow_header;
    wire        d_leader_pixel;
    wire        d_leader_header;
    reg  [2:0]  d_gen_pixel_base;
    reg  [2:0]  d_gen_header_base;

    // A leader takes the generation after the current one. The increment
    // is made here from the stored leader bit, which keeps the request pins
    // and the tag compare off the generation registers.
    wire [2:0]  d_gen_pixel = d_gen_pixel_base + {2'd0, d_leader_pixel};
    wire [2:0]  d_gen_header = d_gen_header_base + {2'd0, d_leader_header};

    // candidate register, beyond the crossbar outputs
    reg  [2:0]  c_kind;
    reg         c_needs;
    reg  [7:0]  c_pixel_sel;
    reg  [1:0]  c_peer;
    reg         c_need_pixel;
    reg         c_need_header;
    reg         c_leader_pixel;
    reg         c_leader_header;
    reg  [2:0]  c_gen_pixel;
    reg  [2:0]  c_gen_header;

    // demand lane, cycles 3 and 4
    reg         s3_valid;
    reg  [2:0]  s3_kind;
    reg  [3:0]  s3_tag;
    reg  [7:0]  s3_pixel_sel;
    reg  [7:0]  s3_header_sel;
    reg  [7:0]  s3_home;
    reg  [1:0]  s3_peer;
    reg         s3_need_pixel;
    reg         s3_need_header;
    reg         s3_leader_pixel;
    reg         s3_leader_header;
    reg  [2:0]  s3_gen_pixel;
    reg  [2:0]  s3_gen_header;
    reg         s4_valid;
    reg  [2:0]  s4_kind;
    reg  [3:0]  s4_tag;
    reg         s4_lookup;
    reg  [7:0]  s4_pixel_sel;
    reg  [7:0]  s4_header_sel;
    reg  [7:0]  s4_status_sel;
    reg         s4_hold_peer;
    reg  [7:0]  s4_home;
    reg  [1:0]  s4_peer;
    reg         s4_need_pixel;
    reg         s4_need_header;
    reg         s4_leader_pixel;
    reg         s4_leader_header;
    reg  [2:0]  s4_gen_pixel;
    reg  [2:0]  s4_gen_header;
    reg  [61:0] s4_hold_word;
    reg  [27:0] s4_header_hold;

    // lookahead generator and lane
    reg         la_a_valid;
    reg  [3:0]  la_a_sid;
    reg  [35:0] la_a_page;
    reg  [35:0] la_a_header_offset;
    reg  [35:0] la_a_pixel_base;
    reg  [35:0] la_a_header_base;
    reg  [1:0]  la_peer;
    reg         la_follow_pixel;
    reg         la_follow_header;
    reg  [2:0]  la_gen_pixel;
    reg  [2:0]  la_gen_header;
    reg         l3_valid;
    reg  [7:0]  l3_header_sel;
    reg  [7:0]  l3_home;
    reg  [1:0]  l3_peer;
    reg  [2:0]  l3_gen_pixel;
    reg  [2:0]  l3_gen_header;
    reg         l4_valid;
    reg  [7:0]  l4_header_sel;
    reg  [7:0]  l4_home;
    reg  [1:0]  l4_peer;
    reg  [2:0]  l4_gen_pixel;
    reg  [2:0]  l4_gen_header;
    reg  [61:0] l4_hold;

    // replays and response places
    reg  [15:0] replay_pending;
    reg  [3:0]  busy;
    reg  [1:0]  release_count;
    reg         c_record;
    wire [1215:0] replay_words;

    // ------------------------------------------------------------------------
    // Hold state as seen in this cycle
    // ------------------------------------------------------------------------

    // Tag, generation and clear updates of an acceptance are written one
    // cycle late from the decode register, to keep the request pins off the
    // hold registers. Every reader uses these views, which add the pending
    // update and so equal the state written at acceptance.
    reg         d_fresh;
    reg         clear_late;

    // A clear invalidates the tags only. Followers already accepted keep
    // the data that they matched, and a leader accepted in the clear cycle
    // gives up its role, so that no later pair follows a page formed before
    // the clear.
    wire        hold_clear = (|desc_accepts) | hold_clear_inv;
    wire        d_lead_dropped = d_fresh & clear_late;
    wire        pixel_lead_late = d_fresh & d_leader_pixel & ~clear_late;
    wire        header_lead_late = d_fresh & d_leader_header & ~clear_late;
    wire [7:0]  pixel_lead_slot = pixel_lead_late ? (8'd1 << d_gen_pixel) : 8'd0;
    wire [7:0]  header_lead_slot = header_lead_late ? (8'd1 << d_gen_header) : 8'd0;

    wire        pixel_valid_now = ~clear_late & (pixel_lead_late | pixel_tag_valid);
    wire [3:0]  pixel_sid_now = pixel_lead_late ? d_select : pixel_tag_sid;
    wire [35:0] pixel_page_now = pixel_lead_late ? d_value[47:12] : pixel_tag_page;
    wire [2:0]  pixel_gen_now = pixel_gen + {2'd0, pixel_lead_late};
    wire [7:0]  pixel_current_now = pixel_current | pixel_lead_slot;
    wire [7:0]  pixel_present_now = pixel_present & ~pixel_lead_slot;

    wire        header_valid_now = ~clear_late & (header_lead_late | header_tag_valid);
    wire [3:0]  header_sid_now = header_lead_late ? d_select : header_tag_sid;
    wire [35:0] header_page_now = header_lead_late ? d_value[47:12] : header_tag_page;
    wire [14:0] ratio_mask;
    wire [14:0] header_mask_now = header_lead_late ? ratio_mask : header_tag_mask;
    wire [2:0]  header_gen_now = header_gen + {2'd0, header_lead_late};
    wire [7:0]  header_current_now = header_current | header_lead_slot;
    wire [7:0]  header_present_now = header_present & ~header_lead_slot;

    // ------------------------------------------------------------------------
    // Request and hold-tag compare (cycle 0)
    // ------------------------------------------------------------------------

    wire        accept;
    wire [1:0]  req_opcode = req_data[63:62];
    wire [3:0]  req_select = req_data[55:52];
    wire [35:0] req_page = req_data[47:12];
    wire [1:0]  pixel_role_kept;
    wire [1:0]  header_role_kept;
    wire        ready_idle;
    wire        ready_free;
    wire        ready_need;
    wire        ready_block;

    tlb_hold_match u_hold_match (
        .clk               (clk),
        .rst_n             (rst_n),
        .req_valid         (req_valid),
        .req_opcode        (req_opcode),
        .req_select        (req_select),
        .req_page          (req_page),
        .pixel_valid_now   (pixel_valid_now),
        .pixel_sid_now     (pixel_sid_now),
        .pixel_page_now    (pixel_page_now),
        .header_valid_now  (header_valid_now),
        .header_sid_now    (header_sid_now),
        .header_page_now   (header_page_now),
        .header_mask_now   (header_mask_now),
        .pixel_role_kept   (pixel_role_kept),
        .header_role_kept  (header_role_kept),
        .ready_idle        (ready_idle),
        .ready_free        (ready_free),
        .ready_need        (ready_need),
        .ready_block       (ready_block),
        .req_ready         (req_ready),
        .accept            (accept),
        .desc_write_accept (desc_write_accept),
        .pixel_role        ({d_follow_pixel, d_leader_pixel}),
        .header_role       ({d_follow_header, d_leader_header})
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            d_fresh <= 1'b0;
            clear_late <= 1'b0;
        end else begin
            d_fresh <= accept;
            clear_late <= hold_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Decode (cycle 1)
    // ------------------------------------------------------------------------

    // A replay reads no descriptor. Its select is empty, so the table reads
    // zero, and the adders pass the pages that its acceptance formed: the
    // pixel VPN in d_value and the header VPN through the shifter, whose
    // ratio then reads zero.
    wire [35:0] d_page = d_value[47:12];
    wire [35:0] d_header_source = d_replay ? d_replay_header : d_page;
    wire [35:0] d_page_shifted = d_header_source >> desc_ratio;
    wire [35:0] decode_pixel_vpn;
    wire [35:0] decode_header_vpn;

    tlb_add u_pixel_add (
        .a   (desc_pixel_base),
        .b   (d_page),
        .sum (decode_pixel_vpn)
    );

    tlb_add u_header_add (
        .a   (desc_header_base),
        .b   (d_page_shifted),
        .sum (decode_header_vpn)
    );

    // The slice hash needs only the low six bits of each page, so they are
    // added again here, off the kept adders' carry path.
    wire [5:0]  decode_pixel_low = desc_pixel_base[5:0] + d_page[5:0];
    wire [5:0]  decode_header_low = desc_header_base[5:0] + d_page_shifted[5:0];
    wire [2:0]  decode_pixel_slice = decode_pixel_low[2:0] ^ decode_pixel_low[5:3];
    wire [2:0]  decode_header_slice = decode_header_low[2:0] ^ decode_header_low[5:3];
    wire [7:0]  decode_pixel_onehot = 8'd1 << decode_pixel_slice;
    wire [7:0]  decode_header_onehot = 8'd1 << decode_header_slice;
    wire [7:0]  decode_status_onehot = 8'd1 << d_select[2:0];
    wire        d_lookup = (d_opcode == 2'd0);
    wire        d_described = desc_valid | d_replay;
    wire        d_translate = d_lookup & d_described;
    wire        d_leader_pixel_now = d_leader_pixel & ~d_lead_dropped;
    wire        d_leader_header_now = d_leader_header & ~d_lead_dropped;
    wire        decode_need_pixel = d_translate & ~d_follow_pixel;
    wire        decode_need_header = d_translate & ~d_follow_header;
    wire        decode_status_slice = (d_opcode == 2'd3) & ~d_select[3];
    wire [7:0]  decode_pixel_mask = decode_need_pixel ? decode_pixel_onehot : 8'd0;
    wire [7:0]  decode_header_mask = decode_need_header ? decode_header_onehot : 8'd0;
    wire [7:0]  decode_status_mask = decode_status_slice ? decode_status_onehot : 8'd0;
    wire        decode_inv = (d_opcode == 2'd2);
    wire [8:0]  decode_need = {decode_inv, decode_pixel_mask | decode_header_mask | decode_status_mask};
    wire        d_needs = decode_need_pixel | decode_need_header | decode_status_slice | decode_inv;

    reg [2:0] decode_kind;
    reg [1:0] decode_peer;

    always @* begin
        case (d_opcode)
            2'd0:    decode_kind = d_described ? KIND_LOOKUP : KIND_FAULT;
            2'd1:    decode_kind = KIND_DESC;
            2'd2:    decode_kind = KIND_INV;
            default: decode_kind = d_select[3] ? ((d_select == 4'd8) ? KIND_STATUS_TOP : KIND_STATUS_NONE) : KIND_STATUS_SLICE;
        endcase
    end

    always @* begin
        if (decode_need_pixel & decode_need_header & (decode_pixel_slice == decode_header_slice)) begin
            decode_peer = PEER_NONE;
        end else if (decode_need_pixel) begin
            decode_peer = PEER_HEADER;
        end else begin
            decode_peer = PEER_PIXEL;
        end
    end

    assign desc_read_select = d_select_onehot;

    // the decode register never stalls for a descriptor write, so it is
    // written exactly once
    assign desc_write_valid = d_valid & (d_opcode == 2'd1);
    assign desc_write_select = d_select_onehot;
    assign desc_write_field = d_field;
    assign desc_write_value = d_value;

    // ------------------------------------------------------------------------
    // Pipeline movement
    // ------------------------------------------------------------------------

    wire        c_leave = dem_valid & dem_grant;
    wire        c_free = ~dem_valid | c_leave;
    wire        d_move = d_valid & c_free;
    wire        d_free = ~d_valid | d_move;
    wire        replay_waiting = |replay_pending;
    // Replays also wait out a fill stall, because a replay that finds the
    // miss table full takes the slot that the stalled fill needs.
    wire        replay_enter = ~req_ready & replay_waiting & d_free & (busy <= 4'd7);
    wire        replay_in = replay_enter & ~fill_stall;

    reg  [15:0] replay_pick;
    reg  [3:0]  replay_tag;
    reg         replay_found;

    always @* begin
        replay_pick = 16'd0;
        replay_tag = 4'd0;
        replay_found = 1'b0;
        for (s = 0; s < 16; s = s + 1) begin
            if (replay_pending[s] & ~replay_found) begin
                replay_pick[s] = 1'b1;
                replay_tag = s[3:0];
                replay_found = 1'b1;
            end
        end
    end

    reg  [75:0] replay_word;

    always @* begin
        replay_word = 76'd0;
        for (s = 0; s < 16; s = s + 1) begin
            replay_word = replay_word | ({76{replay_pick[s]}} & replay_words[76*s +: 76]);
        end
    end

    // decode register
    always @(posedge clk) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= accept | replay_in | (d_valid & ~d_move);
        end
    end

    // While req_ready is high the decode register is free or moving, so it
    // loads the request pins whether or not a request is valid. Otherwise a
    // free register loads the first replay whether or not it enters, which
    // keeps the fill stall and the replay terms off the load select. d_valid
    // alone says whether the register holds a pair.
    always @(posedge clk) begin
        if (req_ready) begin
            d_opcode <= req_opcode;
            d_tag <= req_data[59:56];
            d_select <= req_select;
            d_select_onehot <= 16'd1 << req_select;
            d_field <= req_data[51:48];
            d_value <= req_data[47:0];
            d_replay <= 1'b0;
            d_gen_pixel_base <= pixel_gen_now;
            d_gen_header_base <= header_gen_now;
        end else if (d_free) begin
            d_opcode <= 2'd0;
            d_tag <= replay_tag;
            d_select <= replay_word[75:72];
            d_select_onehot <= 16'd0;
            d_field <= 4'd0;
            d_value <= {replay_word[71:36], 12'd0};
            d_replay <= 1'b1;
            d_replay_header <= replay_word[35:0];
        end
    end

    // Follow and leader bits are set in u_hold_match. A replay clears them,
    // and a clear in the accepting cycle clears the leader bits.
    assign pixel_role_kept = d_free ? 2'b00 : {d_follow_pixel, d_leader_pixel_now};
    assign header_role_kept = d_free ? 2'b00 : {d_follow_header, d_leader_header_now};

    // candidate register (cycle 2)
    assign dem_need_next = d_move ? decode_need : dem_need;

    always @(posedge clk) begin
        if (!rst_n) begin
            dem_valid <= 1'b0;
            c_record <= 1'b0;
        end else begin
            c_record <= d_move & d_lookup & ~d_replay;
            if (d_move) begin
                dem_valid <= 1'b1;
            end else if (c_leave) begin
                dem_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (d_move) begin
            dem_need <= decode_need;
            dem_pixel_mask <= decode_pixel_mask;
            dem_header_mask <= decode_header_mask;
            dem_home_mask <= decode_need_pixel ? decode_pixel_onehot : decode_header_mask;
            dem_status <= decode_status_slice;
            dem_tag <= d_tag;
            dem_sid <= d_select;
            dem_pixel_vpn <= decode_pixel_vpn;
            dem_header_vpn <= decode_header_vpn;
            dem_inv_all <= ~d_field[0];
            c_kind <= decode_kind;
            c_needs <= d_needs;
            c_pixel_sel <= decode_pixel_mask | decode_status_mask;
            c_peer <= decode_peer;
            c_need_pixel <= decode_need_pixel;
            c_need_header <= decode_need_header;
            c_leader_pixel <= d_leader_pixel_now;
            c_leader_header <= d_leader_header_now;
            c_gen_pixel <= d_gen_pixel;
            c_gen_header <= d_gen_header;
        end
    end

    // cycles 3 and 4
    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s3_valid <= c_leave;
            s4_valid <= s3_valid;
        end
    end

    wire s3_lookup = (s3_kind == KIND_LOOKUP);

    always @(posedge clk) begin
        s3_kind <= c_kind;
        s3_tag <= dem_tag;
        s3_pixel_sel <= c_pixel_sel;
        s3_header_sel <= dem_header_mask;
        s3_home <= (c_kind == KIND_LOOKUP) ? dem_home_mask : 8'd0;
        s3_peer <= c_peer;
        s3_need_pixel <= c_need_pixel;
        s3_need_header <= c_need_header;
        s3_leader_pixel <= c_leader_pixel;
        s3_leader_header <= c_leader_header;
        s3_gen_pixel <= c_gen_pixel;
        s3_gen_header <= c_gen_header;
        s4_kind <= s3_kind;
        s4_tag <= s3_tag;
        s4_lookup <= s3_lookup;
        s4_pixel_sel <= s3_lookup ? s3_pixel_sel : 8'd0;
        s4_header_sel <= s3_lookup ? s3_header_sel : 8'd0;
        s4_status_sel <= (s3_kind == KIND_STATUS_SLICE) ? s3_pixel_sel : 8'd0;
        s4_home <= s3_home;
        s4_peer <= s3_peer;
        s4_hold_peer <= (s3_peer == PEER_PIXEL) | ((s3_peer == PEER_HEADER) & ~s3_need_header);
        s4_need_pixel <= s3_need_pixel;
        s4_need_header <= s3_need_header;
        s4_leader_pixel <= s3_leader_pixel;
        s4_leader_header <= s3_leader_header;
        s4_gen_pixel <= s3_gen_pixel;
        s4_gen_header <= s3_gen_header;
    end

    // ------------------------------------------------------------------------
    // Join (cycle 4)
    // ------------------------------------------------------------------------

    // The selects are one-hot registers, so each slice result passes one
    // AND-OR on its way to the response buffer. A faulted half keeps its
    // data here and is read as zero at the client pins, which keeps the
    // fault bits off the fan-out to the 62 data bits of each half.
    reg        sp_hit;
    reg        sp_fault;
    reg [27:0] sp_ppn;
    reg [33:0] sp_comp;
    reg [27:0] sp_status;
    reg        sh_hit;
    reg        sh_fault;
    reg [27:0] sh_ppn;
    reg        sp_good;
    reg        sh_good;

    always @* begin
        sp_hit = 1'b0;
        sp_fault = 1'b0;
        sp_ppn = 28'd0;
        sp_comp = 34'd0;
        sp_status = 28'd0;
        sh_hit = 1'b0;
        sh_fault = 1'b0;
        sh_ppn = 28'd0;
        sp_good = 1'b0;
        sh_good = 1'b0;
        for (s = 0; s < 8; s = s + 1) begin
            sp_hit = sp_hit | (s4_pixel_sel[s] & (rs_pixel_state[2*s +: 2] == STATE_HIT));
            sp_fault = sp_fault | (s4_pixel_sel[s] & rs_pixel_fault[s]);
            sp_ppn = sp_ppn | ({28{s4_pixel_sel[s]}} & rs_pixel_ppn[28*s +: 28]);
            sp_comp = sp_comp | ({34{s4_pixel_sel[s]}} & rs_comp[34*s +: 34]);
            sp_status = sp_status | ({28{s4_status_sel[s]}} & rs_pixel_ppn[28*s +: 28]);
            sh_hit = sh_hit | (s4_header_sel[s] & (rs_header_state[2*s +: 2] == STATE_HIT));
            sh_fault = sh_fault | (s4_header_sel[s] & rs_header_fault[s]);
            sh_ppn = sh_ppn | ({28{s4_header_sel[s]}} & rs_header_ppn[28*s +: 28]);
            sp_good = sp_good | (s4_pixel_sel[s] & (rs_pixel_state[2*s +: 2] == STATE_HIT) & ~rs_pixel_fault[s]);
            sh_good = sh_good | (s4_header_sel[s] & (rs_header_state[2*s +: 2] == STATE_HIT) & ~rs_header_fault[s]);
        end
    end

    // demand halves, hold data of the follower's own generation
    wire        pixel_hold_ok = pixel_present_now[s4_gen_pixel];
    wire        header_hold_ok = header_present_now[s4_gen_header];
    wire        pixel_hold_current = pixel_current_now[s4_gen_pixel];
    wire        header_hold_current = header_current_now[s4_gen_header];
    wire [27:0] pixel_hold_ppn = s4_hold_word[61:34];
    wire [33:0] pixel_hold_comp = s4_hold_word[33:0];
    wire [27:0] header_hold_ppn = s4_need_pixel ? s4_hold_word[61:34] : s4_header_hold;
    wire        pixel_from_hold = s4_lookup & ~s4_need_pixel;
    wire        header_from_hold = s4_lookup & ~s4_need_header;

    wire        pixel_hit = sp_hit | (pixel_from_hold & pixel_hold_ok);
    wire        header_hit = sh_hit | (header_from_hold & header_hold_ok);
    wire        full_hit = pixel_hit & header_hit;
    wire [27:0] pixel_ppn = sp_ppn | ({28{pixel_from_hold}} & pixel_hold_ppn);
    wire [33:0] pixel_comp = sp_comp | ({34{pixel_from_hold}} & pixel_hold_comp);
    wire [27:0] header_ppn = sh_ppn | ({28{header_from_hold}} & header_hold_ppn);

    wire        join_lookup = s4_valid & s4_lookup;
    wire        join_miss = join_lookup & ~full_hit;
    wire        join_valid = s4_valid & (~s4_lookup | full_hit);

    wire        kind_fault = (s4_kind == KIND_FAULT);
    wire        kind_top = (s4_kind == KIND_STATUS_TOP);
    wire [33:0] low_word = pixel_comp | {6'd0, sp_status} | {23'd0, kind_top ? top_status : 11'd0};
    wire [95:0] join_response = {s4_tag, sp_fault | kind_fault, sh_fault | kind_fault, pixel_ppn, header_ppn, low_word};

    // A pair that used no slice and lost its hold data is replayed here.
    // Such a pair has no slice select, so its outcome is the hold data's
    // alone, and the slices' results stay off the replay and ready paths.
    wire        hold_only = join_lookup & ~s4_need_pixel & ~s4_need_header;
    wire [15:0] top_replay = (hold_only & ~(pixel_hold_ok & header_hold_ok)) ? (16'd1 << s4_tag) : 16'd0;

    // peer outcome, demand lane: header half of another slice, else hold data
    always @* begin
        dem_slice_home = (s3_valid & (s3_peer == PEER_HEADER) & s3_need_header) ? s3_home : 8'd0;
        dem_slice_sel = s3_header_sel;
        la_slice_home = (l3_valid & (l3_peer == PEER_HEADER) & (|l3_header_sel)) ? l3_home : 8'd0;
        la_slice_sel = l3_header_sel;
    end

    // Hold data loaded before an invalidation still answers its followers,
    // but reaches no pair-tracking entry: a follower granted after the
    // invalidation would make a fresh entry that later pairs can merge
    // into. The home slice is told that the half is not recorded, and
    // when the join has answered the pair, the replay that the slice then
    // returns is discarded two cycles later.
    wire dem_peer_pixel = (s4_peer == PEER_PIXEL);
    wire dem_hold_ok = dem_peer_pixel ? pixel_hold_ok : header_hold_ok;
    wire dem_hold_current = dem_peer_pixel ? pixel_hold_current : header_hold_current;
    wire replay_discard = join_lookup & s4_hold_peer & ~hold_only & ~dem_hold_current & full_hit;

    assign dem_hold_home = (s4_valid & s4_hold_peer) ? s4_home : 8'd0;
    assign dem_hold_state = (dem_hold_ok & dem_hold_current) ? STATE_HIT : STATE_NOT_RECORDED;
    assign dem_hold_ppn = s4_hold_word[61:34];
    assign dem_hold_comp = s4_hold_word[33:0];

    // peer outcome, lookahead lane
    wire        la_pixel_hold_ok = pixel_present_now[l4_gen_pixel];
    wire        la_header_hold_ok = header_present_now[l4_gen_header];
    wire        la_peer_pixel = (l4_peer == PEER_PIXEL);
    wire        la_hold_peer = la_peer_pixel | ((l4_peer == PEER_HEADER) & ~(|l4_header_sel));

    wire        la_pixel_hold_current = pixel_current_now[l4_gen_pixel];
    wire        la_header_hold_current = header_current_now[l4_gen_header];
    wire        la_hold_ok = la_peer_pixel ? (la_pixel_hold_ok & la_pixel_hold_current) : (la_header_hold_ok & la_header_hold_current);

    assign la_hold_home = (l4_valid & la_hold_peer) ? l4_home : 8'd0;
    assign la_hold_state = la_hold_ok ? STATE_HIT : STATE_NOT_RECORDED;
    assign la_hold_ppn = l4_hold[61:34];
    assign la_hold_comp = l4_hold[33:0];

    // Leader results. The slot is written in every leader's join, so its
    // clock gate sees registers only, and the data counts only once the
    // present bit is set for a fresh hit.
    wire pixel_write = s4_valid & s4_leader_pixel & s4_lookup;
    wire header_write = s4_valid & s4_leader_header & s4_lookup;
    // a hit without a fault, taken per slice before the select
    wire pixel_load = pixel_write & sp_good;
    wire header_load = header_write & sh_good;
    wire pixel_drop = s4_valid & s4_leader_pixel & ~pixel_load & (pixel_gen_now == s4_gen_pixel);
    wire header_drop = s4_valid & s4_leader_header & ~header_load & (header_gen_now == s4_gen_header);
    wire [7:0] pixel_write_slot = pixel_write ? (8'd1 << s4_gen_pixel) : 8'd0;
    wire [7:0] header_write_slot = header_write ? (8'd1 << s4_gen_header) : 8'd0;
    wire [7:0] pixel_load_slot = pixel_load ? (8'd1 << s4_gen_pixel) : 8'd0;
    wire [7:0] header_load_slot = header_load ? (8'd1 << s4_gen_header) : 8'd0;

    // Hold data is read in cycle 3 for the join of cycle 4, to keep the
    // generation select off the join and peer-outcome paths. A word that a
    // leader writes in this cycle is passed through, and counts only once
    // its present bit is set. The first word holds the half taken from hold
    // data, which is also the peer outcome when the other half is looked
    // up. The second holds the header half of a pair that takes both from
    // hold data.
    wire [61:0] pixel_write_word = {sp_ppn, sp_comp};
    wire        pixel_leader_join = s4_valid & s4_leader_pixel & s4_lookup;
    wire        header_leader_join = s4_valid & s4_leader_header & s4_lookup;
    wire [61:0] s3_pixel_word = (pixel_leader_join & (s4_gen_pixel == s3_gen_pixel)) ? pixel_write_word : pixel_slots[62*s3_gen_pixel +: 62];
    wire [27:0] s3_header_word = (header_leader_join & (s4_gen_header == s3_gen_header)) ? sh_ppn : header_slots[28*s3_gen_header +: 28];
    wire [61:0] l3_pixel_word = (pixel_leader_join & (s4_gen_pixel == l3_gen_pixel)) ? pixel_write_word : pixel_slots[62*l3_gen_pixel +: 62];
    wire [27:0] l3_header_word = (header_leader_join & (s4_gen_header == l3_gen_header)) ? sh_ppn : header_slots[28*l3_gen_header +: 28];

    always @(posedge clk) begin
        s4_hold_word <= s3_need_pixel ? {s3_header_word, 34'd0} : s3_pixel_word;
        s4_header_hold <= s3_header_word;
        l4_hold <= (l3_peer == PEER_PIXEL) ? l3_pixel_word : {l3_header_word, 34'd0};
    end

    // ------------------------------------------------------------------------
    // Hold registers
    // ------------------------------------------------------------------------

    // Each generation keeps its own data, so that followers still in flight
    // when the next leader is accepted are not replayed. Only a leader
    // advances the generation, and a port holds at most eight pairs, so a
    // slot is never reused while its leader or a follower is in flight.
    always @(posedge clk) begin
        if (!rst_n) begin
            pixel_tag_valid <= 1'b0;
            pixel_gen <= 3'd0;
            pixel_current <= 8'd0;
            pixel_present <= 8'd0;
            header_tag_valid <= 1'b0;
            header_gen <= 3'd0;
            header_current <= 8'd0;
            header_present <= 8'd0;
        end else begin
            pixel_tag_valid <= pixel_valid_now & ~pixel_drop;
            pixel_gen <= pixel_gen_now;
            pixel_current <= pixel_current_now & ~{8{hold_clear_inv}};
            pixel_present <= pixel_present_now | pixel_load_slot;
            header_tag_valid <= header_valid_now & ~header_drop;
            header_gen <= header_gen_now;
            header_current <= header_current_now & ~{8{hold_clear_inv}};
            header_present <= header_present_now | header_load_slot;
        end
    end

    always @(posedge clk) begin
        if (pixel_lead_late) begin
            pixel_tag_sid <= d_select;
            pixel_tag_page <= d_value[47:12];
        end
    end

    // The leader's ratio is read in its decode cycle, the first cycle in
    // which the next request is compared with its tag, so that compare takes
    // the mask from the read. The ratio may load during a clear, because the
    // tag is then invalid until the next leader sets it again.
    wire header_mask_load = d_valid & d_leader_header_now & (d_gen_header == header_gen_now);

    genvar m;

    generate
        for (m = 0; m < 15; m = m + 1) begin : g_ratio_mask
            assign ratio_mask[m] = (m >= desc_ratio);
        end
    endgenerate

    always @(posedge clk) begin
        if (header_lead_late) begin
            header_tag_sid <= d_select;
            header_tag_page <= d_value[47:12];
        end
    end

    always @(posedge clk) begin
        if (header_mask_load) begin
            header_tag_mask <= ratio_mask;
        end else begin
            header_tag_mask <= header_mask_now;
        end
    end

    // hold data by generation
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_hold_slot
            wire       pixel_slot_clk;
            wire       header_slot_clk;
            reg [61:0] pixel_word;
            reg [27:0] header_word;

            clock_gate u_pixel_gate (
                .clk         (clk),
                .enable      (pixel_write_slot[t]),
                .test_enable (test_mode),
                .gated_clk   (pixel_slot_clk)
            );

            clock_gate u_header_gate (
                .clk         (clk),
                .enable      (header_write_slot[t]),
                .test_enable (test_mode),
                .gated_clk   (header_slot_clk)
            );

            always @(posedge pixel_slot_clk) begin
                pixel_word <= {sp_ppn, sp_comp};
            end

            always @(posedge header_slot_clk) begin
                header_word <= sh_ppn;
            end

            assign pixel_slots[62*t +: 62] = pixel_word;
            assign header_slots[28*t +: 28] = header_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lookahead generator
    // ------------------------------------------------------------------------

    wire la_start = d_valid & d_translate & d_leader_pixel_now & (desc_distance != 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            la_a_valid <= 1'b0;
        end else begin
            la_a_valid <= la_start;
        end
    end

    // The header offset is shifted here rather than beside the adds of the
    // next cycle, which feed the crossbar's conflict registers.
    wire [35:0] la_start_page = d_page + {32'd0, desc_distance};

    always @(posedge clk) begin
        if (la_start) begin
            la_a_sid <= d_select;
            la_a_page <= la_start_page;
            la_a_header_offset <= la_start_page >> desc_ratio;
            la_a_pixel_base <= desc_pixel_base;
            la_a_header_base <= desc_header_base;
        end
    end

    wire [35:0] la_b_pixel_vpn;
    wire [35:0] la_b_header_vpn;

    tlb_add u_la_pixel_add (
        .a   (la_a_pixel_base),
        .b   (la_a_page),
        .sum (la_b_pixel_vpn)
    );

    tlb_add u_la_header_add (
        .a   (la_a_header_base),
        .b   (la_a_header_offset),
        .sum (la_b_header_vpn)
    );
    wire [5:0]  la_b_pixel_low = la_a_pixel_base[5:0] + la_a_page[5:0];
    wire [5:0]  la_b_header_low = la_a_header_base[5:0] + la_a_header_offset[5:0];
    wire [2:0]  la_b_pixel_slice = la_b_pixel_low[2:0] ^ la_b_pixel_low[5:3];
    wire [2:0]  la_b_header_slice = la_b_header_low[2:0] ^ la_b_header_low[5:3];
    wire [7:0]  la_b_pixel_onehot = 8'd1 << la_b_pixel_slice;
    wire [7:0]  la_b_header_onehot = 8'd1 << la_b_header_slice;

    // The page is compared with the stored tags and with a leader's pending
    // tag at once, and the pending update only picks between them, to keep
    // its fan-out off the compare. A pending header tag is unmasked.
    wire [14:0] la_b_low_diff = (la_a_page[14:0] ^ header_tag_page[14:0]) & header_tag_mask;
    wire la_b_pixel_tag = pixel_tag_valid & (la_a_sid == pixel_tag_sid) & (la_a_page == pixel_tag_page);
    wire la_b_header_tag = header_tag_valid & (la_a_sid == header_tag_sid) & (la_a_page[35:15] == header_tag_page[35:15]) & ~(|la_b_low_diff);
    wire la_b_lead_match = (la_a_sid == d_select) & (la_a_page == d_value[47:12]);
    wire la_b_follow_pixel = ~clear_late & (pixel_lead_late ? la_b_lead_match : la_b_pixel_tag);
    wire la_b_follow_header = ~clear_late & (header_lead_late ? la_b_lead_match : la_b_header_tag);
    wire la_load = la_a_valid & ~(la_b_follow_pixel & la_b_follow_header);
    wire [7:0] la_b_pixel_mask = la_b_follow_pixel ? 8'd0 : la_b_pixel_onehot;
    wire [7:0] la_b_header_mask = la_b_follow_header ? 8'd0 : la_b_header_onehot;

    assign la_need_next = la_load ? (la_b_pixel_mask | la_b_header_mask) : (la_pixel_mask | la_header_mask);
    wire la_stale = (la_follow_pixel & (la_gen_pixel != pixel_gen_now)) | (la_follow_header & (la_gen_header != header_gen_now));

    reg [1:0] la_b_peer;

    always @* begin
        if (~la_b_follow_pixel & ~la_b_follow_header & (la_b_pixel_slice == la_b_header_slice)) begin
            la_b_peer = PEER_NONE;
        end else if (~la_b_follow_pixel) begin
            la_b_peer = PEER_HEADER;
        end else begin
            la_b_peer = PEER_PIXEL;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            la_valid <= 1'b0;
        end else if (la_load) begin
            la_valid <= 1'b1;
        end else if (la_grant | la_stale) begin
            la_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (la_load) begin
            la_pixel_mask <= la_b_pixel_mask;
            la_header_mask <= la_b_header_mask;
            la_home_mask <= la_b_follow_pixel ? la_b_header_onehot : la_b_pixel_onehot;
            la_sid <= la_a_sid;
            la_pixel_vpn <= la_b_pixel_vpn;
            la_header_vpn <= la_b_header_vpn;
            la_peer <= la_b_peer;
            la_follow_pixel <= la_b_follow_pixel;
            la_follow_header <= la_b_follow_header;
            la_gen_pixel <= pixel_gen_now;
            la_gen_header <= header_gen_now;
        end
    end

    // lookahead lane, cycles 3 and 4
    always @(posedge clk) begin
        if (!rst_n) begin
            l3_valid <= 1'b0;
            l4_valid <= 1'b0;
        end else begin
            l3_valid <= la_valid & la_grant;
            l4_valid <= l3_valid;
        end
    end

    always @(posedge clk) begin
        l3_header_sel <= la_header_mask;
        l3_home <= la_home_mask;
        l3_peer <= la_peer;
        l3_gen_pixel <= la_gen_pixel;
        l3_gen_header <= la_gen_header;
        l4_header_sel <= l3_header_sel;
        l4_home <= l3_home;
        l4_peer <= l3_peer;
        l4_gen_pixel <= l3_gen_pixel;
        l4_gen_header <= l3_gen_header;
    end

    // ------------------------------------------------------------------------
    // Replay table
    // ------------------------------------------------------------------------

    // Each entry holds the surface id and both VPNs that the pair's own
    // decode formed. It is written from the candidate register in the
    // cycle after an accepted lookup leaves decode, long before a slice can
    // ask for its replay.
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_replay
            wire       entry_clk;
            reg [75:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (c_record & (dem_tag == t)),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {dem_sid, dem_pixel_vpn, dem_header_vpn};
            end

            assign replay_words[76*t +: 76] = word;
        end
    endgenerate

    // replays of pairs that the join answered from old hold data
    reg        discard_valid;
    reg        discard_due;
    reg  [3:0] discard_tag;
    reg  [3:0] discard_due_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            discard_valid <= 1'b0;
            discard_due <= 1'b0;
        end else begin
            discard_valid <= replay_discard;
            discard_due <= discard_valid;
        end
    end

    always @(posedge clk) begin
        discard_tag <= s4_tag;
        discard_due_tag <= discard_tag;
    end

    wire [15:0] replay_kept = discard_due ? (replay_set & ~(16'd1 << discard_due_tag)) : replay_set;
    wire [15:0] replay_next = (replay_pending & ~(replay_in ? replay_pick : 16'd0)) | replay_kept | top_replay;

    always @(posedge clk) begin
        if (!rst_n) begin
            replay_pending <= 16'd0;
        end else begin
            replay_pending <= replay_next;
        end
    end

    // ------------------------------------------------------------------------
    // Response places and request ready
    // ------------------------------------------------------------------------

    wire out_load_ready;
    wire out_load_held;
    wire [1:0] release_next;

    // Releases are counted a cycle late, which keeps the late join result
    // off the ready path and only ever undercounts free places.
    tlb_late_select #(
        .WIDTH (2)
    ) u_release_select (
        .select     (rsp_ready),
        .when_set   ({1'b0, join_miss} + {1'b0, out_load_ready}),
        .when_clear ({1'b0, join_miss} + {1'b0, out_load_held}),
        .out        (release_next)
    );

    // the completion's place is added last, because cp_take arrives late
    wire [3:0] busy_plain = busy - {2'd0, release_count} + {3'd0, replay_in} + {3'd0, accept};
    wire [3:0] busy_next = cp_take ? (busy_plain + 4'd1) : busy_plain;

    assign cp_allow = (busy + {3'd0, req_ready | replay_waiting}) <= 4'd7;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 4'd0;
            release_count <= 2'd0;
        end else begin
            busy <= busy_next;
            release_count <= release_next;
        end
    end

    // wait rule on the pairs that the candidate and decode registers hold next
    wire [1:0] rotation_next = rotation + 2'd1;
    wire [1:0] rotation_after = rotation + 2'd2;
    wire top_next = (rotation_next == PORT);
    wire top_after = (rotation_after == PORT);
    wire cn_needs = d_move ? d_needs : (dem_valid & ~c_leave & c_needs);
    wire cn_ok = ~cn_needs | top_next;
    wire d_stays = d_valid & ~d_move;
    wire dn_valid = replay_enter | d_stays;
    wire dn_needs = replay_enter | (d_stays & d_needs);
    wire wait_idle = dn_valid ? (cn_ok & (~dn_needs | top_after)) : (cn_ok | top_after);

    // Each completion offered costs one request cycle, which leaves the
    // output one cycle without a pipeline response for it. A completion
    // offer or a fill stall clears ready in the last gate. Every other term
    // is formed as if neither were present, since then no completion is
    // taken and a waiting replay enters.
    assign ready_block = cp_offer | fill_stall;
    wire [3:0] busy_ready = busy - {2'd0, release_count} + {3'd0, replay_enter};
    // The same as replay_next being empty, formed from the slices' replay
    // valid and port alone, without the tag decode
    wire replay_left = |(replay_pending & ~(replay_enter ? replay_pick : 16'd0));
    wire replay_none = ~replay_left & ~replay_arrive & ~(|top_replay);
    wire ready_common = replay_none;

    // An accepted request always lands in a free decode register. The next
    // ready is formed for both outcomes of the hold-tag compare, which then
    // picks one in u_hold_match, because the request pins arrive late.
    assign ready_idle = ready_common & (busy_ready <= 4'd7) & wait_idle;
    assign ready_free = ready_common & (busy_ready <= 4'd6) & cn_ok;
    assign ready_need = ready_free & top_after;

    // ------------------------------------------------------------------------
    // Response buffer
    // ------------------------------------------------------------------------

    tlb_response_buffer u_response (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .join_present    (s4_valid),
        .join_valid      (join_valid),
        .join_response   (join_response),
        .cp_store        (cp_store),
        .cp_response     (cp_response),
        .rsp_valid       (rsp_valid),
        .rsp_ready       (rsp_ready),
        .rsp_data        (rsp_data),
        .out_load_ready  (out_load_ready),
        .out_load_held   (out_load_held)
    );

endmodule
