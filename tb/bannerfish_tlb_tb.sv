// ============================================================================
// bannerfish_tlb_tb.sv : self-checking testbench of bannerfish_tlb
// ============================================================================
`timescale 1ns/1ps

module bannerfish_tlb_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int PORTS          = 4;
  localparam int TAGS           = 16;
  localparam int SLICES         = 8;
  localparam int REGIONS        = 16;
  localparam int PAIR_ENTRIES   = 8;
  localparam int LOOKAHEAD_CAP  = PAIR_ENTRIES / 2;
  localparam int MISS_ENTRIES   = 8;
  localparam int FILL_PLACES    = 16;
  localparam int MAX_CREDITS    = 16;
  localparam int HIT_LIMIT      = 8;
  localparam int PIPE_CYCLES    = 5;
  localparam int CORE_RESET_MIN = 12;
  localparam int WALK_RESET_MIN = 8;
  localparam int CLOSED_EDGE    = 2;
  localparam int READY_EDGE     = 5;
  localparam int LINK_DOWN_EDGE = 6;
  localparam int LINK_UP_EDGE   = 8;
  localparam int FILL_AGE_LIMIT = 32;

  // Core cycles swept by each reset kind after a walk's acceptance, which
  // take in its request, credit and fill at the walk port, and after a fill
  localparam int SWEEP_REQUEST_CYCLES = 20;
  localparam int SWEEP_FILL_CYCLES    = 8;

  // Miss bounds under continuous hits. A walk round trip at 16 walk cycles
  // of MMU latency, with both crossings and the pipeline, is taken as 64
  // cycles. A miss may find the entries ahead of it waiting for their fill
  // age before the stall frees slots, and a replayed miss may wait for every
  // held fill of its slice to be written.
  localparam int WALK_ROUND_TRIP  = 64;
  localparam int MISS_BOUND       = WALK_ROUND_TRIP + 3 * FILL_AGE_LIMIT;
  localparam int REPLAY_BOUND     = WALK_ROUND_TRIP + MISS_ENTRIES * (FILL_AGE_LIMIT + 8);
  localparam int MISS_TABLE_BOUND = 30000;

  // A serial MMU at 30 walk cycles a walk serves one walk in about 45 core
  // cycles. A demand walk then waits at most a rotation over the slices and
  // a full request queue, 24 services or about 1,100 cycles. The two halves
  // of a pair and one entry freed between them take three such waits.
  localparam int SERIAL_WALK_CYCLES = 30;
  localparam int DEMAND_BOUND       = 5000;

  // A fill counts towards a hit pair only once it has surely crossed the fill
  // FIFO. The FIFO drains faster than fills arrive, so sync delay dominates.
  localparam int SETTLE_CYCLES  = 16;

  // Ready and valid leave registers, so they may move only this long after a
  // rising edge of clk_core. It is kept below the 30 ps by which every reset
  // edge misses a clock edge, so that a pin that follows rst_core_n fails.
  localparam real PIN_WINDOW_NS = 0.01;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_INVAL  = 2'd2;
  localparam logic [1:0] OP_STATUS = 2'd3;

  // request flags
  localparam int F_EXPECT_HIT  = 0;
  localparam int F_EXPECT_MISS = 1;
  localparam int F_IDLE        = 2;
  localparam int F_EXACT       = 3;
  localparam int F_LINK_DOWN   = 4;
  localparam int F_DEADLINE    = 5;
  localparam int F_ENTRIES     = 6;
  localparam int F_CASE        = 7;

  // generator modes
  localparam int GEN_OFF    = 0;
  localparam int GEN_STREAM = 1;
  localparam int GEN_WINDOW = 2;
  localparam int GEN_LIST   = 3;
  localparam int GEN_MIXED  = 4;

  typedef struct packed {
    logic [1:0]  op;
    logic [3:0]  select;
    logic [3:0]  field;
    logic [47:0] value;
    logic [7:0]  flags;
    logic        no_slot;
    logic        on_time;
    logic [63:0] word;
  } request_t;

  typedef struct packed {
    logic        lookahead;
    logic        kind;
    logic [35:0] vpn;
    logic [7:0]  epoch;
    logic [31:0] ready;
  } walk_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        clk_core;
  logic        clk_walk;
  logic        rst_core_n;
  logic        rst_walk_n;

  logic        req_valid [PORTS];
  logic [63:0] req_data  [PORTS];
  wire         req_ready [PORTS];
  wire         rsp_valid [PORTS];
  logic        rsp_ready [PORTS];
  wire  [95:0] rsp_data  [PORTS];

  wire         walk_req_valid;
  wire  [37:0] walk_req_data;
  logic        walk_crd_return;
  logic        walk_fill_valid;
  logic [99:0] walk_fill_data;
  wire         walk_link_up;
  wire  [2:0]  scan_out;

  bannerfish_tlb dut (
    .clk_core          (clk_core),
    .clk_walk          (clk_walk),
    .rst_core_n        (rst_core_n),
    .rst_walk_n        (rst_walk_n),
    .client0_req_valid (req_valid[0]),
    .client0_req_ready (req_ready[0]),
    .client0_req_data  (req_data[0]),
    .client0_rsp_valid (rsp_valid[0]),
    .client0_rsp_ready (rsp_ready[0]),
    .client0_rsp_data  (rsp_data[0]),
    .client1_req_valid (req_valid[1]),
    .client1_req_ready (req_ready[1]),
    .client1_req_data  (req_data[1]),
    .client1_rsp_valid (rsp_valid[1]),
    .client1_rsp_ready (rsp_ready[1]),
    .client1_rsp_data  (rsp_data[1]),
    .client2_req_valid (req_valid[2]),
    .client2_req_ready (req_ready[2]),
    .client2_req_data  (req_data[2]),
    .client2_rsp_valid (rsp_valid[2]),
    .client2_rsp_ready (rsp_ready[2]),
    .client2_rsp_data  (rsp_data[2]),
    .client3_req_valid (req_valid[3]),
    .client3_req_ready (req_ready[3]),
    .client3_req_data  (req_data[3]),
    .client3_rsp_valid (rsp_valid[3]),
    .client3_rsp_ready (rsp_ready[3]),
    .client3_rsp_data  (rsp_data[3]),
    .walk_req_valid    (walk_req_valid),
    .walk_req_data     (walk_req_data),
    .walk_crd_return   (walk_crd_return),
    .walk_fill_valid   (walk_fill_valid),
    .walk_fill_data    (walk_fill_data),
    .walk_link_up      (walk_link_up),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (3'b000),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run settings and random numbers
  // ==========================================================================
  string           test_name;
  string           then_name;
  int              seed;
  real             core_period;
  real             walk_period;
  real             core_origin;
  real             walk_origin;
  bit              bench_started;
  longint unsigned rng_state;
  int              error_count;
  longint          core_cycle;
  longint          walk_cycle;
  longint          watchdog_cycles;

  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic longint unsigned rand64();
    rng_state = rng_state + 64'h2545_F491_4F6C_DD1D;
    return mix64(rng_state);
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1) return 0;
    return int'(rand64() % longint'(n));
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  // probability in 1/256
  function automatic bit chance(int p256);
    return int'(rand64() & 64'hFF) < p256;
  endfunction

  function automatic real rand_real(real low, real high);
    return low + (high - low) * real'(rand64() & 64'hFFFFF) / 1048576.0;
  endfunction

  string           case_label;

  function automatic void fail(string what);
    error_count++;
    $display("BENCH FAIL test=%s seed=%0d cycle=%0d walk_cycle=%0d time=%0.3fns: %s%s",
             test_name, seed, core_cycle, walk_cycle, $realtime, what,
             (case_label == "") ? "" : {" [", case_label, "]"});
    if (error_count >= 5) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Page table
  // ==========================================================================
  // Translations are a fixed function of kind, VPN and the epoch of the
  // VPN's region (VPN[35:32]). A remap advances the region's epoch.
  longint unsigned table_salt;
  int              fault_rate;
  logic [7:0]      epoch       [REGIONS];
  logic [7:0]      acked_epoch [REGIONS];

  function automatic int region_of(logic [35:0] vpn);
    return int'(vpn[35:32]);
  endfunction

  function automatic int slice_of(logic [35:0] vpn);
    return int'(vpn[2:0] ^ vpn[5:3]);
  endfunction

  function automatic logic [35:0] aim_slice(logic [35:0] vpn, int slice);
    vpn[2:0] = 3'(slice) ^ vpn[5:3];
    return vpn;
  endfunction

  function automatic bit page_fault(logic kind, logic [35:0] vpn);
    longint unsigned h;
    h = mix64({27'd0, kind, vpn} ^ table_salt ^ 64'h0F0F_1234_A5A5_0001);
    return int'(h[15:0]) < fault_rate;
  endfunction

  // A remap can also turn a page into a fault from a given epoch on.
  logic [7:0] fault_from [bit [36:0]];

  function automatic bit page_fault_at(logic kind, logic [35:0] vpn, logic [7:0] ep);
    bit [36:0] key;
    key = {kind, vpn};
    if (fault_from.exists(key) && ep - fault_from[key] < 8'd128) return 1'b1;
    return page_fault(kind, vpn);
  endfunction

  function automatic logic [27:0] page_ppn(logic kind, logic [35:0] vpn, logic [7:0] ep);
    longint unsigned h;
    h = mix64({19'd0, ep, kind, vpn} ^ table_salt);
    if (h[27:0] == 28'd0) return 28'd1;
    return h[27:0];
  endfunction

  function automatic logic [33:0] page_comp(logic kind, logic [35:0] vpn, logic [7:0] ep);
    longint unsigned h;
    if (kind) return 34'd0;
    h = mix64({19'd0, ep, kind, vpn} ^ table_salt ^ 64'h7777_0000_3333_0000);
    return h[33:0];
  endfunction

  function automatic void remap_region(int region);
    epoch[region] = epoch[region] + 8'd1;
  endfunction

  // ==========================================================================
  // Descriptor shadow
  // ==========================================================================
  logic [35:0] desc_pixel  [16];
  logic [35:0] desc_header [16];
  logic [3:0]  desc_ratio  [16];
  logic [3:0]  desc_dist   [16];
  logic        desc_valid  [16];

  // each descriptor's value after each of its last writes
  typedef struct packed {
    longint      cycle;
    logic [35:0] pixel;
    logic [35:0] header;
    logic [3:0]  ratio;
  } desc_write_t;

  desc_write_t desc_history [16][$];

  function automatic void clear_descriptors();
    for (int d = 0; d < 16; d++) desc_valid[d] = 1'b0;
  endfunction

  function automatic void apply_write(int d, int field, logic [47:0] value);
    case (field)
      0: desc_pixel[d] = value[47:12];
      1: desc_header[d] = value[47:12];
      2: begin
        desc_ratio[d] = value[3:0];
        desc_dist[d]  = value[7:4];
        desc_valid[d] = value[8];
      end
      default: ;
    endcase
    desc_history[d].push_back('{core_cycle, desc_pixel[d], desc_header[d], desc_ratio[d]});
    if (desc_history[d].size() > 16) void'(desc_history[d].pop_front());
  endfunction

  function automatic logic [35:0] pixel_vpn_of(int d, logic [47:0] offset);
    return desc_pixel[d] + offset[47:12];
  endfunction

  function automatic logic [35:0] header_vpn_of(int d, logic [47:0] offset);
    logic [47:0] shifted;
    shifted = offset >> (int'(desc_ratio[d]) + 12);
    return desc_header[d] + shifted[35:0];
  endfunction

  // pixel and header bases inside region d, below bit 31 and 30
  function automatic logic [35:0] pixel_base(int d, logic [26:0] low);
    return {4'(d), 1'b0, 4'b0000, low};
  endfunction

  function automatic logic [35:0] header_base(int d, logic [26:0] low);
    return {4'(d), 1'b1, 4'b0000, low};
  endfunction

  // ==========================================================================
  // Walk history
  // ==========================================================================
  bit  demand_page    [bit [36:0]];
  bit  lookahead_page [bit [36:0]];
  bit  lookahead_seen [bit [36:0]];
  real last_request   [bit [36:0]];
  real last_fill      [bit [36:0]];
  bit  walk_pending   [bit [36:0]];
  real last_config_time;

  function automatic bit [36:0] page_key(logic kind, logic [35:0] vpn);
    return {kind, vpn};
  endfunction

  function automatic bit page_settled(logic kind, logic [35:0] vpn, real accepted, bit any_config);
    bit [36:0] key;
    key = page_key(kind, vpn);
    if (!last_fill.exists(key)) return 1'b0;
    if (last_request.exists(key) && last_request[key] > last_fill[key]) return 1'b0;
    if (last_fill[key] > accepted - SETTLE_CYCLES * core_period) return 1'b0;
    if (!any_config && last_config_time >= last_fill[key]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string page_history(logic kind, logic [35:0] vpn);
    bit [36:0] key;
    key = page_key(kind, vpn);
    return $sformatf("%s %h last walk %0.3fns last fill %0.3fns", kind ? "header" : "pixel", vpn,
                     last_request.exists(key) ? last_request[key] : -1.0,
                     last_fill.exists(key) ? last_fill[key] : -1.0);
  endfunction

  function automatic bit walked_since(logic kind, logic [35:0] vpn, real since);
    bit [36:0] key;
    key = page_key(kind, vpn);
    return last_request.exists(key) && last_request[key] > since;
  endfunction

  // ==========================================================================
  // Client state
  // ==========================================================================
  request_t    script      [PORTS][$];
  int          free_tags   [PORTS][$];
  bit          cur_busy    [PORTS];
  request_t    cur_request [PORTS];
  logic [3:0]  cur_tag     [PORTS];
  logic        next_valid  [PORTS];
  logic [63:0] next_data   [PORTS];
  logic        next_ready  [PORTS];

  bit          tag_busy    [PORTS][TAGS];
  request_t    tag_request [PORTS][TAGS];
  longint      tag_cycle   [PORTS][TAGS];
  real         tag_time    [PORTS][TAGS];
  bit          tag_good    [PORTS][TAGS];
  logic [35:0] tag_pixel   [PORTS][TAGS];
  logic [35:0] tag_header  [PORTS][TAGS];
  logic [7:0]  tag_pfloor  [PORTS][TAGS];
  logic [7:0]  tag_hfloor  [PORTS][TAGS];
  logic [15:0] tag_regions [PORTS][TAGS];
  logic [7:0]  tag_epochs  [PORTS][TAGS][REGIONS];
  int          tag_latency [PORTS][TAGS];

  bit          hold_rsp    [PORTS];
  logic [95:0] hold_data   [PORTS];
  longint      last_block  [PORTS];
  real         last_accept [PORTS];
  logic        ready_early [PORTS];
  logic        valid_early [PORTS];
  int          deadline_cycles;
  bit          accept_log_on;
  longint      accept_log  [PORTS][$];

  // generator
  int          gen_mode    [PORTS];
  int          gen_prob    [PORTS];
  int          gen_desc    [PORTS];
  int          gen_desc2   [PORTS];
  logic [47:0] gen_offset  [PORTS];
  logic [47:0] gen_stride  [PORTS];
  int          gen_window  [PORTS];
  logic [47:0] page_list   [PORTS][$];
  int          list_last   [PORTS];
  bit          mixed_remap;

  // response ready pattern
  int          ready_prob  [PORTS];
  int          burst_every [PORTS];
  int          burst_left  [PORTS];

  // statistics
  bit          trace;
  longint      lookups_done;
  longint      hit_pairs;
  int          hit_latency_max;
  longint      port_hits   [PORTS];
  int          resets_done;

  // ==========================================================================
  // Directed case figures
  // ==========================================================================
  longint      case_pairs;
  int          case_latency_max;
  longint      case_first_accept;
  bit          outstanding_on;
  int          outstanding_max;
  int          walks_outstanding_max;
  longint      lookahead_header_walks;
  longint      last_fill_walk;
  int          fill_run;
  int          fill_run_max;
  longint      inval_ack_cycle;

  // A pair needs a slot unless both halves match its port's last pages.
  bit          hold_known  [PORTS];
  logic [39:0] hold_pixel  [PORTS];
  logic [39:0] hold_header [PORTS];
  longint      slot_cycle  [PORTS];
  int          slot_run    [PORTS];
  int          tag_run     [PORTS][TAGS];
  longint      run_pairs;
  longint      run_triples;
  int          run_latency_max;

  // header page remapped before an invalidation
  bit          remapped_on;
  logic [35:0] remapped_header;
  longint      remapped_checked;
  longint      remapped_gap_min;

  // ==========================================================================
  // Reset bookkeeping
  // ==========================================================================
  logic        core_reset_at_edge;
  logic        walk_reset_at_edge;
  bit          core_flushed;
  int          edges_since_fall;
  bit          release_armed;
  int          edges_since_release;
  int          first_cycle_accepts;
  int          first_cycle_due;
  int          core_reset_walk_edges;
  int          walk_reset_walk_edges;
  int          both_high_walk_edges;
  bit          reset_check_pending;
  bit          link_low_seen;
  bit          reset_since_up;
  real         walk_reset_time;
  real         walk_release_at;
  real         link_fell_at;
  bit          core_checks;
  bit          walk_checks;
  bit          idle_window;
  bit          garbage_on;
  real         core_rise_time;
  real         core_fall_time;
  logic        pin_ready   [PORTS];
  logic        pin_valid   [PORTS];

  // ==========================================================================
  // MMU model state
  // ==========================================================================
  walk_t       mmu_queue   [$];
  walk_t       mmu_busy    [$];
  bit [36:0]   dropped     [$];
  bit          mmu_link;
  logic        link_sampled;
  int          owed_credits;
  int          initial_owed;
  int          initial_wait;
  int          credit_balance;
  bit          pulse_on_wire;
  int          mmu_init_credits;
  int          mmu_latency_min;
  int          mmu_latency_max;
  int          mmu_take_prob;
  int          mmu_credit_prob;
  int          mmu_fill_prob;
  int          mmu_credit_delay;
  bit          mmu_in_order;
  bit          mmu_serial;
  longint      mmu_requests;
  longint      mmu_fills;
  bit          initial_credits_done;

  // walks that the MMU keeps until the test releases them
  bit          held_pages     [bit [36:0]];
  bit          released_pages [bit [36:0]];
  int          walk_count     [bit [36:0]];
  real         fill_time      [bit [36:0]];

  // expected order of walks from each slice
  bit          order_check;
  bit [36:0]   order_expect   [SLICES][$];

  event        fill_sent;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : core_clock
    longint n;
    clk_core = 1'b0;
    wait (bench_started);
    n = 0;
    forever begin
      #((core_origin + real'(n) * core_period) - $realtime);
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #((core_origin + real'(n) * core_period + core_period / 2.0) - $realtime);
      clk_core = 1'b0;
      n++;
    end
  end

  // A phase shift is taken only after a falling edge, so that it stretches one
  // low phase and the edge predictions stay right.
  real walk_shift;

  initial begin : walk_clock
    longint n;
    clk_walk = 1'b0;
    wait (bench_started);
    n = 0;
    forever begin
      #((walk_origin + real'(n) * walk_period) - $realtime);
      clk_walk = 1'b1;
      #((walk_origin + real'(n) * walk_period + walk_period / 2.0) - $realtime);
      clk_walk = 1'b0;
      walk_origin = walk_origin + walk_shift;
      walk_shift = 0.0;
      n++;
    end
  end

  task automatic shift_walk_phase(real amount);
    walk_shift = (amount > walk_period / 2.0 - 0.05) ? walk_period / 2.0 - 0.05 : amount;
    @(negedge clk_walk);
    #0.001;
  endtask

  function automatic real next_edge(real t, real origin, real period);
    real n;
    n = $floor((t - origin) / period) + 1.0;
    if (n < 0.0) n = 0.0;
    return origin + n * period;
  endfunction

  function automatic bit near_edge(real t);
    real c;
    real w;
    c = next_edge(t, core_origin, core_period) - t;
    w = next_edge(t, walk_origin, walk_period) - t;
    return c < 0.03 || c > core_period - 0.03 || w < 0.03 || w > walk_period - 0.03;
  endfunction

  function automatic real off_edge(real t);
    while (near_edge(t)) t = t + 0.037;
    return t;
  endfunction

  function automatic real max_real(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Request packets
  // ==========================================================================
  function automatic request_t lookup(int d, logic [47:0] offset, logic [7:0] flags);
    request_t r;
    r = '0;
    r.op = OP_LOOKUP;
    r.select = 4'(d);
    r.value = offset;
    r.flags = flags;
    return r;
  endfunction

  function automatic request_t write(int d, int field, logic [47:0] value);
    request_t r;
    r = '0;
    r.op = OP_WRITE;
    r.select = 4'(d);
    r.field = 4'(field);
    r.value = value;
    return r;
  endfunction

  function automatic request_t invalidate(bit one, int d);
    request_t r;
    r = '0;
    r.op = OP_INVAL;
    r.select = one ? 4'(d) : 4'(rand_below(16));
    r.field = {3'b000, one};
    return r;
  endfunction

  function automatic request_t status(int sel, logic [7:0] flags, logic [63:0] word);
    request_t r;
    r = '0;
    r.op = OP_STATUS;
    r.select = 4'(sel);
    r.flags = flags;
    r.word = word;
    return r;
  endfunction

  // a lookup that must match both hold registers of its port
  function automatic request_t follower(request_t r);
    r.no_slot = 1'b1;
    return r;
  endfunction

  // a lookup that must be granted in its first crossbar cycle and hit
  function automatic request_t on_time(request_t r);
    r.on_time = 1'b1;
    return r;
  endfunction

  function automatic logic [63:0] pack(request_t r, logic [3:0] tag);
    return {r.op, 2'b00, tag, r.select, r.field, r.value};
  endfunction

  function automatic logic [47:0] base_value(logic [35:0] vpn);
    return {vpn, 12'(rand64())};
  endfunction

  function automatic logic [47:0] control_value(int ratio, int distance, bit valid);
    return {39'd0, valid, 4'(distance), 4'(ratio)};
  endfunction

  function automatic logic [47:0] page_offset(int d, logic [35:0] vpn);
    logic [35:0] delta;
    delta = vpn - desc_pixel[d];
    return {delta, 4'(rand64()), 8'h00};
  endfunction

  function automatic string describe(int p, int t);
    request_t r;
    r = tag_request[p][t];
    return $sformatf("port %0d tag %0d op %0d select %0d accepted in cycle %0d pixel %h header %h",
                     p, t, r.op, r.select, tag_cycle[p][t], tag_pixel[p][t], tag_header[p][t]);
  endfunction

  // ==========================================================================
  // Traffic generator
  // ==========================================================================
  function automatic int pick_descriptor(int p);
    if (gen_desc2[p] >= 0 && chance(128)) return gen_desc2[p];
    return gen_desc[p];
  endfunction

  function automatic request_t window_lookup(int p);
    int          d;
    logic [47:0] offset;
    d = pick_descriptor(p);
    offset = gen_offset[p] + {16'd0, 20'(rand_below(gen_window[p])), 12'd0};
    offset[11:8] = 4'(rand64());
    return lookup(d, offset, 8'd0);
  endfunction

  function automatic request_t mixed_request(int p);
    int draw;
    int d;
    int field;
    draw = rand_below(256);
    d = pick_descriptor(p);
    if (draw < 18) begin
      return status(rand_below(16), 8'd0, 64'd0);
    end else if (draw < 26) begin
      field = rand_below(3);
      if (field == 0) return write(d, 0, base_value(desc_pixel[d]));
      if (field == 1) return write(d, 1, base_value(desc_header[d]));
      return write(d, 2, control_value(desc_ratio[d], desc_dist[d], desc_valid[d]));
    end else if (draw < 29) begin
      if (mixed_remap) remap_region(d);
      return invalidate(1'b1, d);
    end else if (draw < 30) begin
      if (mixed_remap) for (int r = 0; r < REGIONS; r++) remap_region(r);
      return invalidate(1'b0, 0);
    end else if (draw < 40) begin
      return lookup(rand_range(8, 15), {8'd0, 40'(rand64())}, 8'd0);
    end
    return window_lookup(p);
  endfunction

  function automatic request_t generate_request(int p);
    int index;
    request_t r;
    case (gen_mode[p])
      GEN_STREAM: begin
        r = lookup(gen_desc[p], gen_offset[p], 8'd0);
        gen_offset[p] = gen_offset[p] + gen_stride[p];
      end
      GEN_LIST: begin
        index = rand_below(page_list[p].size());
        if (page_list[p].size() > 1 && index == list_last[p])
          index = (index + 1) % page_list[p].size();
        list_last[p] = index;
        r = lookup(gen_desc[p], page_list[p][index], 8'd0);
      end
      GEN_MIXED: r = mixed_request(p);
      default: r = window_lookup(p);
    endcase
    return r;
  endfunction

  // ==========================================================================
  // Core domain: acceptance
  // ==========================================================================
  function automatic void accept_request(int p);
    int          t;
    int          d;
    request_t    r;
    logic [35:0] pv;
    logic [35:0] hv;
    logic [47:0] ahead;
    logic [47:0] header_index;
    logic [39:0] pixel_key;
    logic [39:0] header_key;
    t = int'(cur_tag[p]);
    r = cur_request[p];
    cur_busy[p] = 1'b0;
    tag_busy[p][t] = 1'b1;
    tag_request[p][t] = r;
    tag_cycle[p][t] = core_cycle;
    tag_time[p][t] = $realtime;
    tag_good[p][t] = 1'b0;
    tag_pixel[p][t] = '0;
    tag_header[p][t] = '0;
    tag_regions[p][t] = '0;
    tag_run[p][t] = 0;
    last_accept[p] = $realtime;
    if (accept_log_on) accept_log[p].push_back(core_cycle);
    d = int'(r.select);
    if (trace)
      $display("TRACE cycle %0d accept port %0d tag %0d op %0d select %0d field %0d value %h",
               core_cycle, p, t, r.op, r.select, r.field, r.value);
    case (r.op)
      OP_LOOKUP: begin
        if (desc_valid[d]) begin
          pv = pixel_vpn_of(d, r.value);
          hv = header_vpn_of(d, r.value);
          tag_good[p][t] = 1'b1;
          tag_pixel[p][t] = pv;
          tag_header[p][t] = hv;
          tag_pfloor[p][t] = acked_epoch[region_of(pv)];
          tag_hfloor[p][t] = acked_epoch[region_of(hv)];
          demand_page[page_key(1'b0, pv)] = 1'b1;
          demand_page[page_key(1'b1, hv)] = 1'b1;
          if (r.flags[F_CASE] && case_first_accept < 0) case_first_accept = core_cycle;

          // slot needed, and run of such pairs in consecutive cycles
          header_index = r.value >> (int'(desc_ratio[d]) + 12);
          pixel_key = {4'(d), r.value[47:12]};
          header_key = {4'(d), header_index[35:0]};
          if (!hold_known[p] || pixel_key != hold_pixel[p] || header_key != hold_header[p]) begin
            slot_run[p] = (slot_cycle[p] == core_cycle - 1) ? slot_run[p] + 1 : 1;
            slot_cycle[p] = core_cycle;
            tag_run[p][t] = slot_run[p];
          end
          hold_known[p] = 1'b1;
          hold_pixel[p] = pixel_key;
          hold_header[p] = header_key;
          if (desc_dist[d] != 4'd0) begin
            ahead = r.value + {32'd0, desc_dist[d], 12'd0};
            lookahead_page[page_key(1'b0, pixel_vpn_of(d, ahead))] = 1'b1;
            lookahead_page[page_key(1'b1, header_vpn_of(d, ahead))] = 1'b1;
          end
        end
      end
      OP_WRITE: begin
        last_config_time = $realtime;
        for (int q = 0; q < PORTS; q++) hold_known[q] = 1'b0;
      end
      OP_INVAL: begin
        last_config_time = $realtime;
        for (int q = 0; q < PORTS; q++) hold_known[q] = 1'b0;
        for (int g = 0; g < REGIONS; g++) begin
          tag_epochs[p][t][g] = epoch[g];
          if (r.field[0] == 1'b0 || g == d) tag_regions[p][t][g] = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Core domain: response checks
  // ==========================================================================
  function automatic bit epoch_match(logic kind, logic [35:0] vpn, logic [7:0] floor,
                                     logic [27:0] ppn, logic [33:0] comp);
    logic [7:0] e;
    logic [7:0] top;
    top = epoch[region_of(vpn)];
    e = floor;
    for (int i = 0; i < 256; i++) begin
      if (!page_fault_at(kind, vpn, e) && page_ppn(kind, vpn, e) == ppn && page_comp(kind, vpn, e) == comp)
        return 1'b1;
      if (e == top) return 1'b0;
      e = e + 8'd1;
    end
    return 1'b0;
  endfunction

  function automatic bit fault_match(logic kind, logic [35:0] vpn, logic [7:0] floor);
    logic [7:0] e;
    logic [7:0] top;
    top = epoch[region_of(vpn)];
    e = floor;
    for (int i = 0; i < 256; i++) begin
      if (page_fault_at(kind, vpn, e)) return 1'b1;
      if (e == top) return 1'b0;
      e = e + 8'd1;
    end
    return 1'b0;
  endfunction

  // The write, accepted in the lookup's cycle or later, whose descriptor
  // value gives the pages that a response carries, or -1
  function automatic int later_write(int p, int t, logic [95:0] data, output logic [35:0] pixel,
                                     output logic [35:0] header);
    request_t    r;
    int          d;
    logic [47:0] shifted;
    r = tag_request[p][t];
    d = int'(r.select);
    for (int i = 0; i < desc_history[d].size(); i++) begin
      if (desc_history[d][i].cycle < tag_cycle[p][t]) continue;
      shifted = r.value >> (int'(desc_history[d][i].ratio) + 12);
      pixel = desc_history[d][i].pixel + r.value[47:12];
      header = desc_history[d][i].header + shifted[35:0];
      if (pixel == tag_pixel[p][t] && header == tag_header[p][t]) continue;
      if (epoch_match(1'b0, pixel, tag_pfloor[p][t], data[89:62], data[33:0]) &&
          epoch_match(1'b1, header, tag_hfloor[p][t], data[61:34], 34'd0))
        return i;
    end
    return -1;
  endfunction

  function automatic void check_lookup(int p, int t, logic [95:0] data, int latency);
    logic [35:0] pv;
    logic [35:0] hv;
    bit          pf;
    bit          hf;
    bit          hit;
    int          written;
    logic [35:0] written_pixel;
    logic [35:0] written_header;
    request_t    r;
    r = tag_request[p][t];
    pv = tag_pixel[p][t];
    hv = tag_header[p][t];
    lookups_done++;
    if (!tag_good[p][t]) begin
      if (data[91:0] != {2'b11, 90'd0})
        fail($sformatf("%s: lookup of an invalid descriptor returned %h, expected both faults and zeros",
                       describe(p, t), data));
      return;
    end
    pf = page_fault(1'b0, pv);
    hf = page_fault(1'b1, hv);

    // pages remapped to a fault may answer from either side of the remap
    if (fault_from.exists(page_key(1'b0, pv))) begin
      pf = data[91];
      if (pf && !fault_match(1'b0, pv, tag_pfloor[p][t]))
        fail($sformatf("%s: pixel fault, expected PPN %h state %h (epoch %0d)", describe(p, t),
                       page_ppn(1'b0, pv, epoch[region_of(pv)]), page_comp(1'b0, pv, epoch[region_of(pv)]),
                       epoch[region_of(pv)]));
    end
    if (fault_from.exists(page_key(1'b1, hv))) begin
      hf = data[90];
      if (hf && !fault_match(1'b1, hv, tag_hfloor[p][t]))
        fail($sformatf("%s: header fault, expected PPN %h (epoch %0d)", describe(p, t),
                       page_ppn(1'b1, hv, epoch[region_of(hv)]), epoch[region_of(hv)]));
    end
    if (latency < PIPE_CYCLES)
      fail($sformatf("%s: response after %0d cycles, below the %0d-cycle pipeline",
                     describe(p, t), latency, PIPE_CYCLES));
    if (data[91] != pf || data[90] != hf)
      fail($sformatf("%s: fault bits %b%b, expected %b%b", describe(p, t), data[91], data[90], pf, hf));

    // pages of a descriptor write accepted after the lookup
    written = (!pf && !hf) ? later_write(p, t, data, written_pixel, written_header) : -1;
    if (written >= 0) begin
      fail($sformatf("%s: returned pixel %h header %h, the pages of descriptor %0d as written in cycle %0d after the lookup; a lookup sees only writes accepted in earlier cycles",
                     describe(p, t), written_pixel, written_header, r.select,
                     desc_history[int'(r.select)][written].cycle));
      return;
    end
    if (pf) begin
      if (data[89:62] != 28'd0 || data[33:0] != 34'd0)
        fail($sformatf("%s: faulted pixel half returned PPN %h state %h", describe(p, t),
                       data[89:62], data[33:0]));
    end else if (!epoch_match(1'b0, pv, tag_pfloor[p][t], data[89:62], data[33:0])) begin
      fail($sformatf("%s: pixel PPN %h state %h, expected PPN %h state %h (epoch %0d%s)", describe(p, t),
                     data[89:62], data[33:0], page_ppn(1'b0, pv, epoch[region_of(pv)]),
                     page_comp(1'b0, pv, epoch[region_of(pv)]), epoch[region_of(pv)],
                     page_fault_at(1'b0, pv, epoch[region_of(pv)]) ? ", a fault" : ""));
    end
    if (hf) begin
      if (data[61:34] != 28'd0)
        fail($sformatf("%s: faulted header half returned PPN %h", describe(p, t), data[61:34]));
    end else if (!epoch_match(1'b1, hv, tag_hfloor[p][t], data[61:34], 34'd0)) begin
      fail($sformatf("%s: header PPN %h, expected %h (epoch %0d%s)", describe(p, t), data[61:34],
                     page_ppn(1'b1, hv, epoch[region_of(hv)]), epoch[region_of(hv)],
                     page_fault_at(1'b1, hv, epoch[region_of(hv)]) ? ", a fault" : ""));
    end

    // accepted after the invalidation of a remapped header page
    if (remapped_on && hv == remapped_header && !hf && tag_hfloor[p][t] == epoch[region_of(hv)]) begin
      remapped_checked++;
      if (tag_cycle[p][t] - inval_ack_cycle < remapped_gap_min)
        remapped_gap_min = tag_cycle[p][t] - inval_ack_cycle;
      if (data[61:34] != page_ppn(1'b1, hv, epoch[region_of(hv)]))
        fail($sformatf("%s: accepted %0d cycles after the invalidation was acknowledged, header PPN %h, expected the remapped %h",
                       describe(p, t), tag_cycle[p][t] - inval_ack_cycle, data[61:34],
                       page_ppn(1'b1, hv, epoch[region_of(hv)])));
    end
    if (r.flags[F_CASE]) begin
      case_pairs++;
      if (latency > case_latency_max) case_latency_max = latency;
    end

    // hit pairs
    hit = !pf && !hf &&
          page_settled(1'b0, pv, tag_time[p][t], 1'b0) &&
          page_settled(1'b1, hv, tag_time[p][t], 1'b0) &&
          last_block[p] < tag_cycle[p][t] - 32;
    if (trace)
      $display("TRACE cycle %0d port %0d tag %0d latency %0d hit %0b pixel %h header %h faults %b%b",
               core_cycle, p, t, latency, hit, pv, hv, pf, hf);
    if (hit) begin
      hit_pairs++;
      port_hits[p]++;
      if (latency > hit_latency_max) hit_latency_max = latency;
      if (tag_run[p][t] >= 2) begin
        run_pairs++;
        if (tag_run[p][t] >= 3) run_triples++;
        if (latency > run_latency_max) run_latency_max = latency;
      end
      if (latency > HIT_LIMIT)
        fail($sformatf("%s: hit pair returned after %0d cycles, limit %0d", describe(p, t),
                       latency, HIT_LIMIT));
    end
    if (r.flags[F_EXPECT_HIT] &&
        !(page_settled(1'b0, pv, tag_time[p][t], 1'b1) && page_settled(1'b1, hv, tag_time[p][t], 1'b1)))
      fail($sformatf("%s: expected a hit at %0.3fns, but a walk was needed or the page was not settled (%s, %s)",
                     describe(p, t), tag_time[p][t], page_history(1'b0, pv), page_history(1'b1, hv)));
    else if (r.flags[F_EXPECT_HIT] && latency > HIT_LIMIT)
      fail($sformatf("%s: both pages loaded, but the hit pair returned after %0d cycles, limit %0d",
                     describe(p, t), latency, HIT_LIMIT));
    if (r.flags[F_EXPECT_MISS] &&
        !walked_since(1'b0, pv, tag_time[p][t]) && !walked_since(1'b1, hv, tag_time[p][t]))
      fail($sformatf("%s: expected a miss, but no walk was sent", describe(p, t)));
    if (r.flags[F_DEADLINE] && latency > deadline_cycles)
      fail($sformatf("%s: miss took %0d cycles, limit %0d", describe(p, t), latency, deadline_cycles));
    if (r.no_slot && latency != PIPE_CYCLES)
      fail($sformatf("%s: pair that needs no slot returned after %0d cycles, expected %0d",
                     describe(p, t), latency, PIPE_CYCLES));
    if (r.on_time && latency != PIPE_CYCLES)
      fail($sformatf("%s: pair whose slices no other candidate needs returned after %0d cycles, expected %0d",
                     describe(p, t), latency, PIPE_CYCLES));
  endfunction

  function automatic void check_status(int p, int t, logic [95:0] data);
    request_t    r;
    logic [63:0] w;
    int          sel;
    r = tag_request[p][t];
    w = data[63:0];
    sel = int'(r.select);
    if (data[91:64] != 28'd0)
      fail($sformatf("%s: status response bits 91:64 are %h", describe(p, t), data[91:64]));
    if (r.flags[F_EXACT] && w != r.word)
      fail($sformatf("%s: status word %h, expected %h", describe(p, t), w, r.word));
    if (sel < SLICES) begin
      if (w[63:12] != 52'd0 || w[0] != 1'b0)
        fail($sformatf("%s: slice status %h has reserved bits set", describe(p, t), w));
      if (int'(w[5:1]) > PAIR_ENTRIES || int'(w[9:6]) > MISS_ENTRIES)
        fail($sformatf("%s: slice status %h counts more entries than exist", describe(p, t), w));
      if (r.flags[F_IDLE] && w != 64'd0)
        fail($sformatf("%s: idle slice status %h, expected zero", describe(p, t), w));
      if (r.flags[F_ENTRIES] && w[5:1] != r.word[5:1])
        fail($sformatf("%s: slice status %h counts %0d pair-tracking entries, expected %0d",
                       describe(p, t), w, w[5:1], r.word[5:1]));
    end else if (sel == SLICES) begin
      if (w[63:11] != 53'd0)
        fail($sformatf("%s: top status %h has reserved bits set", describe(p, t), w));
      if (int'(w[4:0]) > mmu_init_credits || int'(w[10:6]) > FILL_PLACES)
        fail($sformatf("%s: top status %h is out of range", describe(p, t), w));
      if (r.flags[F_IDLE] && w != {53'd0, 5'd0, 1'b1, 5'(mmu_init_credits)})
        fail($sformatf("%s: idle top status %h, expected %h", describe(p, t), w,
                       {53'd0, 5'd0, 1'b1, 5'(mmu_init_credits)}));
      if (r.flags[F_LINK_DOWN] && !rst_walk_n &&
          tag_time[p][t] > walk_reset_time + 10.0 * core_period && w[5:0] != 6'd0)
        fail($sformatf("%s: top status %h during walk reset, expected link down and no credits",
                       describe(p, t), w));
      if (walk_link_up !== 1'b1 && link_sampled !== 1'b1 &&
          link_fell_at < tag_time[p][t] - 10.0 * core_period && w[5:0] != 6'd0)
        fail($sformatf("%s: top status %h while walk_link_up is low, expected link down and no credits",
                       describe(p, t), w));
    end else if (w != 64'd0) begin
      fail($sformatf("%s: status of select %0d is %h, expected zero", describe(p, t), sel, w));
    end
  endfunction

  function automatic void complete(int p, int t, logic [95:0] data, int latency);
    request_t r;
    r = tag_request[p][t];
    if (latency < 1)
      fail($sformatf("%s: response in its accepting cycle", describe(p, t)));
    tag_latency[p][t] = latency;
    case (r.op)
      OP_LOOKUP: check_lookup(p, t, data, latency);
      OP_STATUS: check_status(p, t, data);
      default: begin
        if (data[91:0] != 92'd0)
          fail($sformatf("%s: acknowledgement carries %h", describe(p, t), data[91:0]));
        if (r.op == OP_WRITE || r.op == OP_INVAL) last_config_time = $realtime;
      end
    endcase
    tag_busy[p][t] = 1'b0;
    free_tags[p].push_back(t);
  endfunction

  // ==========================================================================
  // Core domain: one cycle
  // ==========================================================================
  function automatic void flush_core();
    for (int p = 0; p < PORTS; p++) begin
      if (cur_busy[p]) free_tags[p].push_back(int'(cur_tag[p]));
      cur_busy[p] = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        if (tag_busy[p][t]) free_tags[p].push_back(t);
        tag_busy[p][t] = 1'b0;
      end
      hold_rsp[p] = 1'b0;
      hold_known[p] = 1'b0;
    end
    clear_descriptors();
    for (int g = 0; g < REGIONS; g++) acked_epoch[g] = epoch[g];
    core_flushed = 1'b1;
  endfunction

  function automatic void plan_drive();
    request_t r;
    for (int p = 0; p < PORTS; p++) begin
      if (!cur_busy[p] && free_tags[p].size() > 0) begin
        if (script[p].size() > 0) begin
          r = script[p].pop_front();
          cur_busy[p] = 1'b1;
        end else if (gen_mode[p] != GEN_OFF && chance(gen_prob[p])) begin
          r = generate_request(p);
          cur_busy[p] = 1'b1;
        end
        if (cur_busy[p]) begin
          cur_request[p] = r;
          cur_tag[p] = 4'(free_tags[p].pop_front());
        end
      end
      next_valid[p] = cur_busy[p];
      next_data[p] = cur_busy[p] ? pack(cur_request[p], cur_tag[p]) : rand64();

      if (burst_left[p] > 0) begin
        burst_left[p]--;
        next_ready[p] = 1'b0;
      end else if (burst_every[p] > 0 && rand_below(burst_every[p]) == 0) begin
        burst_left[p] = rand_range(8, 24);
        next_ready[p] = 1'b0;
      end else begin
        next_ready[p] = chance(ready_prob[p]);
      end
    end
  endfunction

  function automatic void core_sample();
    bit          strict;
    bit          open;
    bit          first_cycle;
    logic [95:0] data;
    int          t;
    int          latency;
    int          acks [$];
    int          ack_tags [$];
    int          writes [$];
    int          busy;

    // Ports close on the first or the second rising edge after rst_core_n
    // falls, stay closed from the CLOSED_EDGE-th on until the READY_EDGE-th
    // after its release, and accept on the next edge.
    strict = (core_reset_at_edge === 1'b0 && edges_since_fall >= CLOSED_EDGE) ||
             (release_armed && rst_core_n === 1'b1 && edges_since_release < READY_EDGE);
    open = (rst_core_n === 1'b1) && !strict;
    first_cycle = release_armed && rst_core_n === 1'b1 && edges_since_release == READY_EDGE;
    if (rst_core_n === 1'b0 && !core_flushed) flush_core();

    // port rules
    for (int p = 0; p < PORTS; p++) begin
      if (core_checks) begin
        if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]))
          fail($sformatf("port %0d: ready or valid unknown", p));
        if (strict && (req_ready[p] === 1'b1 || rsp_valid[p] === 1'b1))
          fail($sformatf("port %0d: req_ready %b rsp_valid %b %s", p, req_ready[p], rsp_valid[p],
                         (core_reset_at_edge === 1'b0) ?
                         $sformatf("after rising edge %0d of clk_core after rst_core_n fell, closed from edge %0d",
                                   edges_since_fall, CLOSED_EDGE) :
                         $sformatf("after rising edge %0d of clk_core after rst_core_n release, before edge %0d",
                                   edges_since_release, READY_EDGE)));
        if (req_ready[p] !== ready_early[p] || rsp_valid[p] !== valid_early[p])
          fail($sformatf("port %0d: req_ready or rsp_valid changed inside a cycle", p));
        if (idle_window && req_ready[p] !== 1'b1)
          fail($sformatf("port %0d: req_ready low while the block is idle", p));
      end
      if (first_cycle && req_ready[p] !== 1'b1)
        fail($sformatf("port %0d: req_ready low after rising edge %0d of clk_core after rst_core_n release, so no request is accepted on edge %0d",
                       p, READY_EDGE, READY_EDGE + 1));
    end
    if (release_armed && edges_since_release >= READY_EDGE) release_armed = 1'b0;

    // responses
    for (int p = 0; p < PORTS; p++) begin
      data = rsp_data[p];
      if (open && hold_rsp[p] && (rsp_valid[p] !== 1'b1 || data !== hold_data[p]))
        fail($sformatf("port %0d: response %h withdrawn or changed to %h before transfer",
                       p, hold_data[p], data));
      hold_rsp[p] = 1'b0;
      if (open && rsp_valid[p] === 1'b1) begin
        t = int'(data[95:92]);
        if ($isunknown(data)) begin
          fail($sformatf("port %0d: response data unknown %h", p, data));
        end else if (!tag_busy[p][t]) begin
          fail($sformatf("port %0d: response %h for tag %0d, which is not in flight", p, data, t));
        end else if (rsp_ready[p]) begin
          latency = int'(core_cycle - tag_cycle[p][t]);
          if (tag_request[p][t].op == OP_INVAL) begin
            acks.push_back(p);
            ack_tags.push_back(t);
          end
          complete(p, t, data, latency);
        end else begin
          hold_rsp[p] = 1'b1;
          hold_data[p] = data;
        end
      end
      if (!rsp_ready[p]) last_block[p] = core_cycle;
    end

    // requests
    for (int p = 0; p < PORTS; p++) begin
      if (open && req_valid[p] && req_ready[p] === 1'b1) begin
        if (cur_request[p].op == OP_WRITE) writes.push_back(p);
        if (first_cycle) first_cycle_accepts++;
        accept_request(p);
      end
    end
    foreach (writes[i])
      apply_write(int'(tag_request[writes[i]][int'(cur_tag[writes[i]])].select),
                  int'(tag_request[writes[i]][int'(cur_tag[writes[i]])].field),
                  tag_request[writes[i]][int'(cur_tag[writes[i]])].value);

    // invalidations acknowledged in this cycle cover later pairs
    if (acks.size() > 0) inval_ack_cycle = core_cycle;
    foreach (acks[i])
      for (int g = 0; g < REGIONS; g++)
        if (tag_regions[acks[i]][ack_tags[i]][g] &&
            tag_epochs[acks[i]][ack_tags[i]][g] - acked_epoch[g] < 8'd128)
          acked_epoch[g] = tag_epochs[acks[i]][ack_tags[i]][g];

    if (outstanding_on) begin
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < TAGS; q++)
          if (tag_busy[p][q] && tag_request[p][q].op == OP_LOOKUP) busy++;
      if (busy > outstanding_max) outstanding_max = busy;
    end

    plan_drive();

    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail("watchdog expired");
      $finish;
    end
  endfunction

  initial begin : core_domain
    wait (bench_started);
    forever begin
      @(posedge clk_core);
      core_cycle++;
      core_reset_at_edge = rst_core_n;
      if (rst_core_n === 1'b0) edges_since_fall++;
      if (release_armed && rst_core_n === 1'b1) edges_since_release++;
      #0.05;
      for (int p = 0; p < PORTS; p++) begin
        ready_early[p] = req_ready[p];
        valid_early[p] = rsp_valid[p];
      end
      #0.05;
      for (int p = 0; p < PORTS; p++) begin
        req_valid[p] = next_valid[p];
        req_data[p] = next_data[p];
        rsp_ready[p] = next_ready[p];
      end
      #(core_period - 0.15);
      core_sample();
    end
  end

  // Ready and valid move only at a rising edge of clk_core, in reset too.
  // The clock records its edge before it rises, so every change that the
  // edge causes finds the time already set.
  initial begin : core_pin_timing
    real since;
    wait (bench_started);
    forever begin
      @(req_ready[0] or req_ready[1] or req_ready[2] or req_ready[3] or
        rsp_valid[0] or rsp_valid[1] or rsp_valid[2] or rsp_valid[3]);
      since = $realtime - core_rise_time;
      for (int p = 0; p < PORTS; p++) begin
        if (core_checks && since > PIN_WINDOW_NS &&
            (req_ready[p] !== pin_ready[p] || rsp_valid[p] !== pin_valid[p]))
          fail($sformatf("port %0d: req_ready %b to %b, rsp_valid %b to %b, %0.3f ns after a rising edge of clk_core%s",
                         p, pin_ready[p], req_ready[p], pin_valid[p], rsp_valid[p], since,
                         (rst_core_n === 1'b0) ?
                         $sformatf(" and %0.3f ns after rst_core_n fell", $realtime - core_fall_time) : ""));
        pin_ready[p] = req_ready[p];
        pin_valid[p] = rsp_valid[p];
      end
    end
  end

  // ==========================================================================
  // Walk domain: MMU model
  // ==========================================================================
  function automatic logic [99:0] fill_word(walk_t w);
    bit          fault;
    logic [27:0] ppn;
    logic [33:0] comp;
    fault = page_fault_at(w.kind, w.vpn, w.epoch);
    ppn = fault ? 28'(rand64()) : page_ppn(w.kind, w.vpn, w.epoch);
    comp = w.kind ? 34'd0 : (fault ? 34'(rand64()) : page_comp(w.kind, w.vpn, w.epoch));
    return {w.kind, w.vpn, fault, ppn, comp};
  endfunction

  function automatic void mmu_drop();
    foreach (mmu_queue[i]) dropped.push_back(page_key(mmu_queue[i].kind, mmu_queue[i].vpn));
    foreach (mmu_busy[i]) dropped.push_back(page_key(mmu_busy[i].kind, mmu_busy[i].vpn));
    while (dropped.size() > 32) void'(dropped.pop_front());
    mmu_queue.delete();
    mmu_busy.delete();
    walk_pending.delete();
    owed_credits = 0;
    initial_owed = 0;
    credit_balance = 0;
  endfunction

  function automatic void mmu_drive();
    bit          link_now;
    bit          pulse;
    bit          fill;
    logic [99:0] data;
    walk_t       w;
    int          ready [$];
    int          pick;
    bit [36:0]   key;

    link_now = (walk_link_up === 1'b1);
    pulse = 1'b0;
    fill = 1'b0;
    data = {36'(rand64()), 64'(rand64())};
    if (!link_now) begin
      if (mmu_link) mmu_drop();
      mmu_link = 1'b0;
    end else begin
      if (!mmu_link) begin
        initial_owed = mmu_init_credits;
        initial_wait = mmu_credit_delay;
        initial_credits_done = 1'b0;
      end
      mmu_link = 1'b1;

      // take one request from the queue
      if (mmu_queue.size() > 0 && (!mmu_serial || mmu_busy.size() == 0) && chance(mmu_take_prob)) begin
        w = mmu_queue.pop_front();
        w.ready = 32'(walk_cycle + longint'(rand_range(mmu_latency_min, mmu_latency_max)));
        mmu_busy.push_back(w);
        owed_credits++;
      end

      // credits
      if (initial_wait > 0) begin
        initial_wait--;
      end else if (initial_owed > 0) begin
        owed_credits += initial_owed;
        initial_owed = 0;
      end
      if (owed_credits > 0 && chance(mmu_credit_prob)) begin
        pulse = 1'b1;
        owed_credits--;
      end
      if (initial_owed == 0 && owed_credits == 0) initial_credits_done = 1'b1;

      // one fill
      foreach (mmu_busy[i])
        if (longint'(mmu_busy[i].ready) <= walk_cycle &&
            !held_pages.exists(page_key(mmu_busy[i].kind, mmu_busy[i].vpn)))
          ready.push_back(i);
      if (ready.size() > 0 && chance(mmu_fill_prob)) begin
        pick = mmu_in_order ? ready[0] : ready[rand_below(ready.size())];
        foreach (ready[i])
          if (released_pages.exists(page_key(mmu_busy[ready[i]].kind, mmu_busy[ready[i]].vpn)))
            pick = ready[i];
        w = mmu_busy[pick];
        mmu_busy.delete(pick);
        fill = 1'b1;
        data = fill_word(w);
        key = page_key(w.kind, w.vpn);
        walk_pending.delete(key);
        released_pages.delete(key);
        fill_time[key] = $realtime;
        last_fill[key] = $realtime;
        mmu_fills++;
        fill_run = (last_fill_walk == walk_cycle - 1) ? fill_run + 1 : 1;
        last_fill_walk = walk_cycle;
        if (fill_run > fill_run_max) fill_run_max = fill_run;
        if (trace) $display("TRACE cycle %0d fill %h", core_cycle, data);
        -> fill_sent;
      end
    end

    // noise that the block must ignore during rst_walk_n
    pulse_on_wire = pulse;
    if (garbage_on && rst_walk_n === 1'b0 && walk_reset_walk_edges >= 1 &&
        $realtime + walk_period < walk_release_at) begin
      pulse = chance(128);
      fill = chance(128);
      w = '0;
      if (dropped.size() > 0) {w.kind, w.vpn} = dropped[rand_below(dropped.size())];
      w.epoch = 8'(rand64());
      data = {w.kind, w.vpn, 1'b0, 28'(rand64()), w.kind ? 34'd0 : 34'(rand64())};
      pulse_on_wire = 1'b0;
    end
    walk_crd_return = pulse;
    walk_fill_valid = fill;
    walk_fill_data = data;
  endfunction

  function automatic void mmu_request();
    walk_t     w;
    bit [36:0] key;
    w = '0;
    w.lookahead = walk_req_data[37];
    w.kind = walk_req_data[36];
    w.vpn = walk_req_data[35:0];
    key = page_key(w.kind, w.vpn);
    mmu_requests++;
    if ($isunknown(walk_req_data))
      fail($sformatf("walk request data unknown %h", walk_req_data));
    if (link_sampled !== 1'b1)
      fail($sformatf("walk request %h while walk_link_up is low", walk_req_data));
    if (credit_balance <= 0)
      fail($sformatf("walk request %h without a credit", walk_req_data));
    if (idle_window)
      fail($sformatf("walk request %h while the block is idle", walk_req_data));
    if (!w.lookahead && !demand_page.exists(key))
      fail($sformatf("demand walk %h for a page that no demand pair needs", walk_req_data));
    if (w.lookahead && !lookahead_page.exists(key))
      fail($sformatf("lookahead walk %h for a page that no lookahead pair needs", walk_req_data));
    if (walk_pending.exists(key))
      fail($sformatf("second walk %h for a page already in flight", walk_req_data));
    if (mmu_queue.size() + mmu_busy.size() >= FILL_PLACES)
      fail($sformatf("walk request %h beyond %0d walks without fill", walk_req_data, FILL_PLACES));
    credit_balance--;
    walk_count[key] = walk_count.exists(key) ? walk_count[key] + 1 : 1;
    if (order_check) begin
      if (order_expect[slice_of(w.vpn)].size() == 0 || order_expect[slice_of(w.vpn)][0] != key)
        fail($sformatf("walk %h from slice %0d out of order, expected %s", walk_req_data, slice_of(w.vpn),
                       (order_expect[slice_of(w.vpn)].size() == 0) ? "none" :
                       $sformatf("%h", order_expect[slice_of(w.vpn)][0])));
      else
        void'(order_expect[slice_of(w.vpn)].pop_front());
    end
    if (w.lookahead) lookahead_seen[key] = 1'b1;
    if (w.lookahead && w.kind) lookahead_header_walks++;
    w.epoch = epoch[region_of(w.vpn)];
    walk_pending[key] = 1'b1;
    last_request[key] = $realtime;
    mmu_queue.push_back(w);
    if (mmu_queue.size() + mmu_busy.size() > walks_outstanding_max)
      walks_outstanding_max = mmu_queue.size() + mmu_busy.size();
    if (trace) $display("TRACE cycle %0d walk %h", core_cycle, walk_req_data);
  endfunction

  function automatic void walk_sample();
    logic link;
    link = walk_link_up;
    if (rst_walk_n !== 1'b1 || rst_core_n !== 1'b1) reset_since_up = 1'b1;
    if (walk_checks) begin
      if ($isunknown(walk_req_valid) || $isunknown(link))
        fail("walk_req_valid or walk_link_up unknown");
      if (walk_reset_at_edge === 1'b0 && walk_req_valid === 1'b1)
        fail("walk_req_valid high while rst_walk_n is low");
      if (link === 1'b1 && walk_reset_walk_edges >= 1)
        fail($sformatf("walk_link_up high after %0d rising edges of clk_walk with rst_walk_n low",
                       walk_reset_walk_edges));
      if (link === 1'b1 && core_reset_walk_edges >= LINK_DOWN_EDGE)
        fail($sformatf("walk_link_up high after %0d rising edges of clk_walk with rst_core_n low",
                       core_reset_walk_edges));
      if (link !== 1'b1 && link_sampled === 1'b1 && !reset_since_up)
        fail("walk_link_up fell without a reset");
      if (link !== 1'b1 && link_sampled === 1'b1 && rst_walk_n === 1'b0 && walk_reset_walk_edges == 0 &&
          rst_core_n === 1'b1 && core_reset_walk_edges == 0)
        fail("walk_link_up fell before the first rising edge of clk_walk after rst_walk_n fell");
      if (link !== 1'b1 && both_high_walk_edges >= LINK_UP_EDGE)
        fail($sformatf("walk_link_up still low %0d rising edges of clk_walk after the later reset release",
                       both_high_walk_edges));
      if (reset_check_pending && both_high_walk_edges >= 2) begin
        if (!link_low_seen) fail("walk_link_up did not fall for a reset");
        reset_check_pending = 1'b0;
      end
    end
    if (link !== 1'b1) link_low_seen = 1'b1;
    if (link !== 1'b1 && link_sampled === 1'b1) link_fell_at = $realtime;
    if (link === 1'b1 && link_sampled !== 1'b1) reset_since_up = 1'b0;
    link_sampled = link;
    if (walk_req_valid === 1'b1) mmu_request();
    if (pulse_on_wire) credit_balance++;
  endfunction

  initial begin : walk_domain
    wait (bench_started);
    forever begin
      @(posedge clk_walk);
      walk_cycle++;
      walk_reset_at_edge = rst_walk_n;
      core_reset_walk_edges = (rst_core_n === 1'b1) ? 0 : core_reset_walk_edges + 1;
      walk_reset_walk_edges = (rst_walk_n === 1'b1) ? 0 : walk_reset_walk_edges + 1;
      both_high_walk_edges = (rst_core_n === 1'b1 && rst_walk_n === 1'b1) ? both_high_walk_edges + 1 : 0;
      #0.1;
      mmu_drive();
      #(walk_period - 0.15);
      walk_sample();
    end
  end

  // ==========================================================================
  // Reset control
  // ==========================================================================
  task automatic set_core_reset(logic value);
    rst_core_n = value;
    if (!value) begin
      core_fall_time = $realtime;
      edges_since_fall = 0;
      both_high_walk_edges = 0;
      core_flushed = 1'b0;
      release_armed = 1'b0;
      link_low_seen = 1'b0;
      reset_check_pending = 1'b1;
      resets_done++;
    end else begin
      release_armed = 1'b1;
      edges_since_release = 0;
    end
  endtask

  task automatic set_walk_reset(logic value);
    rst_walk_n = value;
    if (!value) begin
      both_high_walk_edges = 0;
      walk_reset_time = $realtime;
      link_low_seen = 1'b0;
      reset_check_pending = 1'b1;
      resets_done++;
    end
  endtask

  function automatic real release_time(real asserted, int core_edges, int walk_edges, real phase);
    real t;
    t = max_real(next_edge(asserted, core_origin, core_period) + real'(core_edges - 1) * core_period,
                 next_edge(asserted, walk_origin, walk_period) + real'(walk_edges - 1) * walk_period);
    return off_edge(t + phase);
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // one or both resets from now, released after the given edges of both clocks
  task automatic pulse_reset(bit core, bit walk, int core_edges, int walk_edges, real phase);
    real asserted;
    real released;
    asserted = off_edge($realtime);
    wait_until(asserted);
    released = release_time(asserted, core_edges, walk_edges, phase);
    walk_release_at = released;
    if (core) set_core_reset(1'b0);
    if (walk) set_walk_reset(1'b0);
    wait_until(released);
    if (core) set_core_reset(1'b1);
    if (walk) set_walk_reset(1'b1);
  endtask

  task automatic min_reset(bit core, bit walk);
    pulse_reset(core, walk, CORE_RESET_MIN, WALK_RESET_MIN, rand_real(0.03, core_period - 0.03));
  endtask

  // ==========================================================================
  // Test tasks
  // ==========================================================================
  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic walk_cycles(int n);
    repeat (n) @(posedge clk_walk);
  endtask

  task automatic push(int p, request_t r);
    script[p].push_back(r);
  endtask

  task automatic configure(int p, int d, logic [35:0] pixel, logic [35:0] header,
                           int ratio, int distance, bit valid);
    push(p, write(d, 0, base_value(pixel)));
    push(p, write(d, 1, base_value(header)));
    push(p, write(d, 2, control_value(ratio, distance, valid)));
  endtask

  // Zero, but not a constant: Verilator then keeps these loops as loops.
  // The waits below are inlined at every call, and unrolled copies of these
  // loops made the bench's C++ four times larger and its build 10 minutes.
  int loop_pad = 0;

  function automatic bit port_quiet(int p);
    if (script[p].size() > 0 || cur_busy[p]) return 1'b0;
    for (int t = 0; t < TAGS + loop_pad; t++) if (tag_busy[p][t]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_quiet();
    for (int p = 0; p < PORTS + loop_pad; p++) if (!port_quiet(p)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_outstanding();
    for (int p = 0; p < PORTS + loop_pad; p++)
      for (int t = 0; t < TAGS + loop_pad; t++)
        if (tag_busy[p][t])
          $display("BENCH INFO outstanding: %s", describe(p, t));
    $display("BENCH INFO MMU queue %0d busy %0d credits owed %0d balance %0d link %b",
             mmu_queue.size(), mmu_busy.size(), owed_credits, credit_balance, walk_link_up);
  endfunction

  task automatic wait_port(int p, int limit, string what);
    longint start;
    start = core_cycle;
    while (!port_quiet(p)) begin
      @(posedge clk_core);
      if (core_cycle - start > longint'(limit)) begin
        report_outstanding();
        fail($sformatf("%s: port %0d did not finish within %0d cycles", what, p, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_sent(int p, int limit, string what);
    longint start;
    start = core_cycle;
    while (script[p].size() > 0 || cur_busy[p]) begin
      @(posedge clk_core);
      if (core_cycle - start > longint'(limit)) begin
        report_outstanding();
        fail($sformatf("%s: port %0d did not accept within %0d cycles", what, p, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_link_only(int limit);
    longint start;
    start = core_cycle;
    while (!mmu_link) begin
      @(posedge clk_core);
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("walk link not up after %0d cycles", limit));
        $finish;
      end
    end
  endtask

  task automatic wait_quiet(int limit, string what);
    longint start;
    start = core_cycle;
    while (!all_quiet()) begin
      @(posedge clk_core);
      if (core_cycle - start > longint'(limit)) begin
        report_outstanding();
        fail($sformatf("%s: responses missing after %0d cycles", what, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_link(int limit);
    longint start;
    start = core_cycle;
    while (!(mmu_link && initial_credits_done)) begin
      @(posedge clk_core);
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("walk link not up with credits after %0d cycles", limit));
        $finish;
      end
    end
  endtask

  task automatic generators_off();
    for (int p = 0; p < PORTS; p++) gen_mode[p] = GEN_OFF;
  endtask

  task automatic all_ready();
    for (int p = 0; p < PORTS; p++) begin
      ready_prob[p] = 256;
      burst_every[p] = 0;
      burst_left[p] = 0;
    end
  endtask

  // every walk answered and no new one for a while
  task automatic settle_walks(int limit);
    longint start;
    int     quiet;
    start = core_cycle;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk_walk);
      if (mmu_queue.size() == 0 && mmu_busy.size() == 0 && walk_req_valid !== 1'b1) quiet++;
      else quiet = 0;
      if (core_cycle - start > longint'(limit)) begin
        report_outstanding();
        fail($sformatf("walks still running after %0d cycles", limit));
        $finish;
      end
    end
  endtask

  task automatic check_idle(string what);
    generators_off();
    all_ready();
    wait_quiet(30000, what);
    wait_link(2000);
    settle_walks(30000);
    for (int s = 0; s <= SLICES; s++) push(s % PORTS, status(s, 8'(1 << F_IDLE), 64'd0));
    push(rand_below(PORTS), status(rand_range(SLICES + 1, 15), 8'(1 << F_IDLE), 64'd0));
    wait_quiet(2000, what);
    cycles(4);
    idle_window = 1'b1;
    walk_cycles(40);
    idle_window = 1'b0;
  endtask

  task automatic mmu_defaults();
    mmu_init_credits = MAX_CREDITS;
    mmu_latency_min = 8;
    mmu_latency_max = 24;
    mmu_take_prob = 256;
    mmu_credit_prob = 256;
    mmu_fill_prob = 256;
    mmu_credit_delay = 0;
    mmu_in_order = 1'b0;
    mmu_serial = 1'b0;
  endtask

  task automatic mmu_latency(int low, int high);
    mmu_latency_min = low;
    mmu_latency_max = high;
  endtask

  // new credits apply from the next link session
  task automatic restart_link(int credits);
    mmu_init_credits = credits;
    min_reset(1'b0, 1'b1);
    wait_link(2000);
  endtask

  task automatic setup_surfaces(int count, int ratio_low, int ratio_high, int distance);
    for (int d = 0; d < count; d++)
      configure(d % PORTS, d, pixel_base(d, 27'(rand64()) & 27'h3FF_FFFF),
                header_base(d, 27'(rand64()) & 27'h3FF_FFFF),
                rand_range(ratio_low, ratio_high), distance, 1'b1);
    wait_quiet(2000, "descriptor setup");
  endtask

  task automatic window_traffic(int prob, int window);
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_WINDOW;
      gen_prob[p] = prob;
      gen_desc[p] = p;
      gen_desc2[p] = -1;
      gen_window[p] = window;
      gen_offset[p] = {12'd0, 12'(rand64()), 24'd0};
    end
  endtask

  // pixel page k of a 64-set stripe of one slice, with the header in step for ratio 0
  function automatic logic [35:0] stripe_page(int d, int k, int slice, int tag_step);
    logic [35:0] v;
    v = desc_pixel[d] + {18'd0, 9'(tag_step), 9'd0} + {27'd0, 6'(k), 3'd0};
    return aim_slice(v, slice);
  endfunction

  // ==========================================================================
  // Held walks and protocol cases
  // ==========================================================================
  task automatic hold_page(logic kind, logic [35:0] vpn);
    held_pages[page_key(kind, vpn)] = 1'b1;
  endtask

  task automatic release_page(logic kind, logic [35:0] vpn);
    held_pages.delete(page_key(kind, vpn));
    released_pages[page_key(kind, vpn)] = 1'b1;
  endtask

  task automatic release_at(logic kind, logic [35:0] vpn, real t);
    wait_until(t);
    release_page(kind, vpn);
  endtask

  task automatic push_at(int p, request_t r, real t);
    wait_until(t);
    push(p, r);
  endtask

  task automatic wait_walk(logic kind, logic [35:0] vpn, int limit, string what);
    longint start;
    start = core_cycle;
    while (!walk_pending.exists(page_key(kind, vpn))) begin
      @(posedge clk_core);
      if (core_cycle - start > longint'(limit)) begin
        report_outstanding();
        fail($sformatf("%s: no walk for %s within %0d cycles", what, page_history(kind, vpn), limit));
        $finish;
      end
    end
  endtask

  task automatic expect_walks(logic kind, logic [35:0] vpn, int count, string what);
    int seen;
    seen = walk_count.exists(page_key(kind, vpn)) ? walk_count[page_key(kind, vpn)] : 0;
    if (seen != count)
      fail($sformatf("%s: %0d walks for %s, expected %0d", what, seen, page_history(kind, vpn), count));
  endtask

  // Start of the cycle in which a request pushed just before it is accepted.
  // The acceptance cycle is pinned to a few edges ahead, so that a fill or an
  // invalidation can be placed before it as well.
  task automatic next_anchor(output real anchor);
    @(posedge clk_core);
    anchor = $realtime + 6.0 * core_period;
  endtask

  function automatic int accepted_cycle(int p);
    return int'(tag_cycle[p][int'(cur_tag[p])]);
  endfunction

  task automatic case_setup(int d, int pixel_region, int header_region, int ratio);
    configure(0, d, pixel_base(pixel_region, 27'(rand64()) & 27'h3FF_FFFF),
              header_base(header_region, 27'(rand64()) & 27'h3FF_FFFF), ratio, 0, 1'b1);
    wait_quiet(2000, "case setup");
  endtask

  // A stale walk's fill meets a lookup accepted after the invalidation
  task automatic case_stale_fill();
    logic [47:0] offset;
    logic [35:0] pixel;
    int          p;
    int          step;
    real         anchor;
    case_setup(8, 8, 9, 1);
    for (int i = 0; i < 40; i++) begin
      offset = split_offset(8, 16 + i);
      pixel = pixel_vpn_of(8, offset);
      step = i % 20;
      p = (i % 2 == 0) ? 0 : 2;
      case_label = $sformatf("stale fill %0d, release at accept %0.1f cycles", i, real'(step) * 0.5 - 4.0);
      hold_page(1'b0, pixel);
      push(0, lookup(8, offset, 8'd0));
      wait_walk(1'b0, pixel, 500, "stale fill");
      cycles(24);
      shift_walk_phase(rand_real(0.05, 0.55));
      if (i % 4 >= 2) fault_from[page_key(1'b0, pixel)] = epoch[8] + 8'd1;
      remap_region(8);
      push(1, invalidate(1'b0, 0));
      wait_port(1, 2000, "stale fill invalidation");
      next_anchor(anchor);
      fork
        release_at(1'b0, pixel, anchor + (real'(step) * 0.5 - 4.0 + rand_real(0.0, 0.5)) * core_period);
        push_at(p, lookup(8, offset, 8'd0), anchor - core_period + 0.2);
      join
      wait_quiet(3000, "stale fill");
    end
    case_label = "";
  endtask

  // The invalidation and a stale fill both fall inside one lookup
  task automatic case_stale_window();
    logic [47:0] offset;
    logic [35:0] pixel;
    logic [35:0] header;
    int          inv_step;
    int          fill_step;
    int          cycle0;
    real         anchor;
    case_setup(10, 10, 11, 1);
    for (int i = 0; i < 72; i++) begin
      inv_step = i % 9 - 3;
      fill_step = i / 9 - 4;
      offset = split_offset(10, 16 + i);
      pixel = pixel_vpn_of(10, offset);
      header = header_vpn_of(10, offset);
      case_label = $sformatf("stale window %0d, invalidation at %0d, fill at %0d", i, inv_step, fill_step);
      hold_page(1'b0, pixel);
      hold_page(1'b1, header);
      push(3, lookup(10, offset, 8'd0));
      wait_walk(1'b0, pixel, 500, "stale window");
      wait_walk(1'b1, header, 500, "stale window");
      remap_region(10);
      shift_walk_phase(rand_real(0.05, 0.55));
      next_anchor(anchor);
      fork
        release_at(1'b0, pixel, anchor + (real'(fill_step) + rand_real(0.0, 1.0)) * core_period);
        push_at(0, lookup(10, offset, 8'd0), anchor - core_period + 0.2);
        push_at(1, invalidate(1'b0, 0), anchor + real'(inv_step - 1) * core_period + 0.2);
      join
      wait_sent(0, 200, "stale window");
      cycle0 = accepted_cycle(0);
      wait_port(1, 2000, "stale window invalidation");
      case_label = $sformatf("%s, first lookup in cycle %0d, invalidation in %0d", case_label, cycle0,
                             int'(tag_cycle[1][int'(cur_tag[1])]));
      push(0, lookup(10, offset + 48'h100, 8'd0));
      wait_sent(0, 2000, "stale window");
      cycles(rand_range(0, 6));
      release_page(1'b1, header);
      wait_quiet(3000, "stale window");
    end
    case_label = "";
  endtask

  // A paired miss with an invalidation in its cycle 0, 1 or 2, and a later
  // pair of the same port and pages. Cycles 1 and 2 make the first pair's
  // entry stale, so the later pair takes a second entry. In cycle 0 the
  // first pair stays fresh and the later pair merges into its entry.
  task automatic case_stale_entry();
    logic [47:0] offset;
    logic [35:0] pixel;
    logic [35:0] header;
    int          page;
    int          entries;
    int          lead;
    real         anchor;
    case_setup(15, 15, 15, 1);
    page = 0;
    for (int s = 0; s < SLICES; s++)
      for (int inv_cycle = 0; inv_cycle < 3; inv_cycle++) begin
        do begin
          offset = {24'd0, 12'(page), 12'd0};
          page += 2;
        end while (slice_of(pixel_vpn_of(15, offset)) != s || slice_of(header_vpn_of(15, offset)) == s);
        pixel = pixel_vpn_of(15, offset);
        header = header_vpn_of(15, offset);
        entries = (inv_cycle == 0) ? 1 : 2;
        case_label = $sformatf("stale entry in slice %0d, invalidation in cycle %0d", s, inv_cycle);
        hold_page(1'b0, pixel);
        hold_page(1'b1, header);
        remap_region(15);
        next_anchor(anchor);
        fork
          push_at(0, lookup(15, offset, 8'd0), anchor - core_period + 0.2);
          push_at(1, invalidate(1'b1, 15), anchor + real'(inv_cycle - 4) * core_period + 0.2);
        join
        wait_sent(0, 200, "stale entry");
        wait_port(1, 2000, "stale entry invalidation");

        // The invalidation packet is applied in its own cycle 3
        lead = accepted_cycle(1) - accepted_cycle(0);
        if (lead != inv_cycle - 3)
          fail($sformatf("stale entry: invalidation accepted %0d cycles after the lookup, expected %0d",
                         lead, inv_cycle - 3));

        push(0, lookup(15, offset + 48'h100, 8'd0));
        wait_sent(0, 2000, "stale entry");
        cycles(20);
        push(2, status(s, 8'(1 << F_ENTRIES), 64'(2 * entries)));
        wait_port(2, 2000, "stale entry status");
        release_page(1'b0, pixel);
        release_page(1'b1, header);
        wait_quiet(3000, "stale entry");
        expect_walks(1'b0, pixel, 1, "stale entry");
        expect_walks(1'b1, header, 1, "stale entry");
      end
    case_label = "";
  endtask

  // An invalidation against the SRAM write of a header fill
  task automatic case_fill_write();
    logic [47:0] offset;
    logic [35:0] header;
    int          inv_step;
    bit          one;
    real         anchor;
    case_setup(12, 12, 12, 1);
    for (int i = 0; i < 28; i++) begin
      inv_step = i % 14 - 4;
      one = (i / 14) % 2;
      offset = split_offset(12, 16 + i);
      header = header_vpn_of(12, offset);
      case_label = $sformatf("fill write %0d, invalidation at %0d, %s", i, inv_step, one ? "surface" : "all");
      hold_page(1'b1, header);
      push(0, lookup(12, offset, 8'd0));
      wait_walk(1'b1, header, 500, "fill write");
      cycles(30);
      remap_region(12);
      shift_walk_phase(rand_real(0.05, 0.55));
      next_anchor(anchor);
      fork
        release_at(1'b1, header, anchor + rand_real(0.0, 1.0) * core_period);
        push_at(1, invalidate(one, 12), anchor + real'(inv_step - 1) * core_period + 0.2);
      join
      wait_port(1, 2000, "fill write invalidation");
      push(2, lookup(12, offset + 48'h100, 8'd0));
      wait_quiet(3000, "fill write");
      cycles(SETTLE_CYCLES);
      push(3, lookup(12, offset + 48'h200, 8'd0));
      wait_quiet(3000, "fill write");
    end
    case_label = "";
  endtask

  // A half-miss pair meets the fill of its missing half
  task automatic case_held_capture();
    logic [47:0] offset;
    logic [35:0] pixel;
    logic [35:0] header;
    int          step;
    int          variant;
    bit          kind;
    logic [35:0] missing;
    real         anchor;
    case_setup(14, 14, 15, 1);
    for (int i = 0; i < 40; i++) begin
      step = i % 10 - 4;
      variant = i / 10;
      offset = split_offset(14, 16 + i);
      pixel = pixel_vpn_of(14, offset);
      header = header_vpn_of(14, offset);
      kind = (variant != 2);
      missing = kind ? header : pixel;
      case_label = $sformatf("held capture %0d, variant %0d, fill at %0d", i, variant, step);
      hold_page(kind, missing);
      push(3, lookup(14, offset, 8'd0));
      wait_walk(kind, missing, 500, "held capture");
      cycles(40);
      shift_walk_phase(rand_real(0.05, 0.55));
      next_anchor(anchor);
      fork
        release_at(kind, missing, anchor + (real'(step) + rand_real(0.0, 1.0)) * core_period);
        begin
          wait_until(anchor - 2.0 * core_period + 0.2);
          if (variant == 1) push(0, lookup(14, offset + 48'h100, 8'd0));
          if (variant == 3) push(1, lookup(14, offset + 48'h100, 8'd0));
          wait_until(anchor - core_period + 0.2);
          push(0, lookup(14, offset + 48'h200, 8'd0));
        end
      join
      wait_quiet(3000, "held capture");
      expect_walks(1'b0, pixel, 1, "held capture");
      expect_walks(1'b1, header, 1, "held capture");
    end
    case_label = "";
  endtask

  // A stale fill is the last one on the bus when a later pair of its page
  // takes a pair-tracking entry. Five held pairs take the entries below it.
  task automatic case_stale_fill_last_on_bus();
    logic [47:0] offset;
    logic [47:0] filler;
    logic [35:0] pixel;
    logic [35:0] held [5];
    int          slice;
    int          count;
    case_setup(9, 9, 9, 1);
    offset = split_offset(9, 16);
    pixel = pixel_vpn_of(9, offset);
    slice = slice_of(pixel);
    case_label = $sformatf("stale fill last on the bus in slice %0d", slice);
    count = 0;
    for (int k = 0; k < 1024 && count < 5; k++) begin
      filler = {12'd0, 12'd40, 12'(k), 12'd0};
      if (slice_of(pixel_vpn_of(9, filler)) == slice) begin
        held[count] = pixel_vpn_of(9, filler);
        hold_page(1'b0, held[count]);
        push((count % 2 == 0) ? 1 : 3, lookup(9, filler, 8'd0));
        wait_walk(1'b0, held[count], 2000, "stale fill last on the bus");
        count++;
      end
    end
    cycles(200);

    hold_page(1'b0, pixel);
    push(0, lookup(9, offset, 8'd0));
    wait_walk(1'b0, pixel, 500, "stale fill last on the bus");
    cycles(24);
    remap_region(9);
    push(2, invalidate(1'b0, 0));
    wait_port(2, 2000, "stale fill last on the bus");
    release_page(1'b0, pixel);
    wait_port(0, 2000, "stale fill last on the bus");
    cycles(8);
    push(0, lookup(9, offset + 48'h100, 8'd0));
    wait_port(0, 2000, "stale fill last on the bus");

    for (int j = 0; j < 5; j++) release_page(1'b0, held[j]);
    wait_quiet(3000, "stale fill last on the bus");
    case_label = "";
  endtask

  // ==========================================================================
  // Whole-TLB cases
  // ==========================================================================
  // Page i of the sweep surfaces: pixel VPN base + i, header VPN base + i/2.
  // The two descriptors share bases, and bit 9 of i picks the surface, so
  // every set holds ways of both.
  function automatic int sweep_surface(int i);
    return 6 + ((i >> 9) & 1);
  endfunction

  function automatic logic [47:0] sweep_offset(int i);
    return {24'd0, 12'(i), 4'(rand64()), 8'h00};
  endfunction

  task automatic sweep_pass(int first, int count, int flags_of_surface [2]);
    int order [$];
    for (int i = 0; i < count; i++) order.push_back(first + i);
    order.shuffle();
    foreach (order[i])
      push(i % PORTS, lookup(sweep_surface(order[i]), sweep_offset(order[i]),
                             8'(flags_of_surface[sweep_surface(order[i]) - 6])));
    wait_quiet(40000, "TLB sweep");
  endtask

  task automatic sweep_settle();
    settle_walks(20000);
    cycles(SETTLE_CYCLES);
  endtask

  task automatic tlb_sweep();
    logic [35:0] pixel;
    logic [35:0] header;
    real         acked;
    int          miss_flags [2];
    int          hit_flags [2];
    int          split_flags [2];
    miss_flags = '{0, 0};
    hit_flags = '{1 << F_EXPECT_HIT, 1 << F_EXPECT_HIT};
    split_flags = '{1 << F_EXPECT_HIT, 0};
    pixel = pixel_base(6, 27'(rand64()) & 27'h3FF_F800);
    header = header_base(6, 27'(rand64()) & 27'h3FF_FC00);
    configure(0, 6, pixel, header, 1, 0, 1'b1);
    configure(1, 7, pixel, header, 1, 0, 1'b1);
    push(2, invalidate(1'b0, 0));
    wait_quiet(2000, "TLB sweep setup");

    // fill every way of every set, then every entry must hit
    case_label = "TLB sweep fill";
    sweep_pass(0, 2048, miss_flags);
    sweep_settle();
    case_label = "TLB sweep hits";
    sweep_pass(0, 2048, hit_flags);

    // invalidate one surface: its ways miss, the other surface's hit
    case_label = "TLB sweep invalidate surface 7";
    push(3, invalidate(1'b1, 7));
    wait_quiet(2000, "TLB sweep invalidation");
    acked = $realtime;
    sweep_pass(0, 2048, split_flags);
    sweep_settle();
    for (int i = 0; i < 2048; i++)
      if (sweep_surface(i) == 7) begin
        if (!walked_since(1'b0, desc_pixel[7] + 36'(i), acked))
          fail($sformatf("pixel %h of surface 7 hit after the invalidation", desc_pixel[7] + 36'(i)));
        if (i % 2 == 0 && !walked_since(1'b1, desc_header[7] + 36'(i / 2), acked))
          fail($sformatf("header %h of surface 7 hit after the invalidation", desc_header[7] + 36'(i / 2)));
      end

    // four new tags in every full set replace all four ways
    case_label = "TLB sweep replacement";
    sweep_pass(2048, 2048, miss_flags);
    sweep_settle();
    sweep_pass(2048, 2048, hit_flags);

    // The random bases fix the tag bits above the page index for every pass
    // above. Repeat the fill and the hits with those bits inverted, so that
    // each tag bit of each way is written and compared both as 0 and as 1.
    case_label = "TLB sweep inverted tags";
    configure(0, 6, pixel ^ 36'hF_FFFF_F800, header ^ 36'hF_FFFF_FC00, 1, 0, 1'b1);
    configure(1, 7, pixel ^ 36'hF_FFFF_F800, header ^ 36'hF_FFFF_FC00, 1, 0, 1'b1);
    push(2, invalidate(1'b0, 0));
    wait_quiet(2000, "TLB sweep inverted tags setup");
    sweep_pass(0, 2048, miss_flags);
    sweep_settle();
    sweep_pass(0, 2048, hit_flags);
    case_label = "";
  endtask

  task automatic surface_pass(int d, int flags);
    int order [$];
    for (int i = 0; i < 2048; i++) order.push_back(i);
    order.shuffle();
    foreach (order[i]) push(i % PORTS, lookup(d, sweep_offset(order[i]), 8'(flags)));
    wait_quiet(40000, "surface sweep");
  endtask

  // Every pixel and header entry of every slice holds surface 5, which
  // differs from surface 10 in every surface id bit. An invalidation of
  // surface 10 must leave all of them, and one of surface 5 must clear all.
  task automatic surface_sweep();
    logic [35:0] pixel;
    logic [35:0] header;
    real         acked;
    pixel = pixel_base(5, 27'(rand64()) & 27'h3FF_F800);
    header = header_base(5, 27'(rand64()) & 27'h3FF_FC00);
    configure(0, 5, pixel, header, 1, 0, 1'b1);
    configure(1, 10, pixel, header, 1, 0, 1'b1);
    push(2, invalidate(1'b0, 0));
    wait_quiet(2000, "surface sweep setup");

    case_label = "surface sweep fill";
    surface_pass(5, 0);
    sweep_settle();

    case_label = "surface sweep, surface 10 invalidated";
    push(3, invalidate(1'b1, 10));
    wait_quiet(2000, "surface sweep invalidation");
    surface_pass(5, 1 << F_EXPECT_HIT);

    case_label = "surface sweep, surface 5 invalidated";
    push(3, invalidate(1'b1, 5));
    wait_quiet(2000, "surface sweep invalidation");
    acked = $realtime;
    surface_pass(5, 0);
    sweep_settle();
    for (int i = 0; i < 2048; i++) begin
      if (!walked_since(1'b0, pixel + 36'(i), acked))
        fail($sformatf("pixel %h of surface 5 hit after its invalidation", pixel + 36'(i)));
      if (i % 2 == 0 && !walked_since(1'b1, header + 36'(i / 2), acked))
        fail($sformatf("header %h of surface 5 hit after its invalidation", header + 36'(i / 2)));
    end
    case_label = "";
  endtask

  // pixel and header pages with the same VPN are walked side by side
  task automatic same_vpn_pages();
    logic [35:0] base;
    logic [47:0] pages [$];
    base = pixel_base(5, 27'(rand64()) & 27'h3FF_FFFF);
    configure(0, 5, base, base, 0, 0, 1'b1);
    wait_quiet(2000, "same VPN setup");
    mmu_latency(4, 40);
    for (int i = 0; i < 384; i++) pages.push_back({24'd0, 12'(i), 4'(rand64()), 8'h00});
    case_label = "same VPN";
    pages.shuffle();
    foreach (pages[i]) push(i % PORTS, lookup(5, pages[i], 8'd0));
    wait_quiet(20000, "same VPN");
    settle_walks(20000);
    cycles(SETTLE_CYCLES);
    pages.shuffle();
    foreach (pages[i]) push(i % PORTS, lookup(5, pages[i] + 48'h10, 8'(1 << F_EXPECT_HIT)));
    wait_quiet(20000, "same VPN hits");
    case_label = "";
  endtask

  // A pair is allocated while the header fill of its own pixel VPN is on
  // the bus. Descriptor 12 reads its header pages at descriptor 11's pixel
  // pages, and both walks of each VPN are held.
  task automatic header_fill_on_pixel_vpn();
    logic [47:0] offset;
    logic [35:0] pixel;
    logic [35:0] page;
    int          step;
    real         anchor;
    pixel = pixel_base(11, 27'(rand64()) & 27'h3FF_FFFF);
    configure(0, 11, pixel, header_base(11, 27'(rand64()) & 27'h3FF_FFFF), 0, 0, 1'b1);
    configure(0, 12, pixel_base(12, 27'(rand64()) & 27'h3FF_FFFF), pixel, 0, 0, 1'b1);
    wait_quiet(2000, "header fill setup");
    for (int i = 0; i < 30; i++) begin
      step = i % 10 - 4;
      offset = {24'd0, 12'(16 + i), 12'd0};
      page = pixel_vpn_of(11, offset);
      case_label = $sformatf("header fill on pixel VPN %0d, fill at %0d", i, step);
      hold_page(1'b1, page);
      hold_page(1'b0, page);
      push(1, lookup(12, offset, 8'd0));
      wait_walk(1'b1, page, 500, "header fill on pixel VPN");
      cycles(40);
      shift_walk_phase(rand_real(0.05, 0.55));
      next_anchor(anchor);
      fork
        release_at(1'b1, page, anchor + (real'(step) + rand_real(0.0, 1.0)) * core_period);
        push_at(0, lookup(11, offset, 8'd0), anchor - core_period + 0.2);
      join
      wait_walk(1'b0, page, 500, "header fill on pixel VPN");
      cycles(rand_range(8, 24));
      release_page(1'b0, page);
      wait_quiet(3000, "header fill on pixel VPN");
      expect_walks(1'b0, page, 1, "header fill on pixel VPN");
      expect_walks(1'b1, page, 1, "header fill on pixel VPN");
    end
    case_label = "";
  endtask

  // Seven walks of one slice are held and one miss-table entry is free. A
  // lookahead miss there is recorded, so its pair takes a pair-tracking
  // entry in that slice. The demand pair that launches it hits.
  task automatic last_miss_entry(int slice);
    logic [47:0] offset;
    logic [47:0] start;
    logic [47:0] ahead;
    logic [35:0] header [MISS_ENTRIES];
    logic [26:0] low;
    int          count;
    int          distance;

    // Header bases sit 8 pages above the pixel bases at ratio 0, so the two
    // pages of every pair hash to different slices.
    low = 27'(rand64()) & 27'h3FF_FFF0;
    configure(0, 13, pixel_base(13, low), header_base(13, low + 27'd8), 0, 0, 1'b1);
    low = 27'(rand64()) & 27'h3FF_FFF0;
    configure(0, 14, pixel_base(14, low), header_base(14, low + 27'd8), 0, 0, 1'b1);
    wait_quiet(2000, "last entry setup");
    case_label = $sformatf("last miss-table entry in slice %0d", slice);

    // lookahead pixel page in the slice, its header page elsewhere
    distance = 0;
    start = 48'd0;
    for (int n = 0; n < 64 && distance == 0; n++) begin
      start = {24'd0, 12'(256 + 32 * n), 12'd0};
      for (int k = 1; k < 16 && distance == 0; k++) begin
        ahead = start + {24'd0, 12'(k), 12'd0};
        if (slice_of(pixel_vpn_of(14, ahead)) == slice && slice_of(header_vpn_of(14, ahead)) != slice)
          distance = k;
      end
    end
    ahead = start + {24'd0, 12'(distance), 12'd0};

    // demand pages warmed with lookahead off
    push(1, lookup(14, start, 8'd0));
    wait_quiet(3000, "last entry warm-up");
    settle_walks(3000);
    configure(1, 14, desc_pixel[14], desc_header[14], 0, distance, 1'b1);
    wait_quiet(2000, "last entry setup");

    // eight header walks held in the slice, then the oldest filled
    count = 0;
    for (int k = 0; k < 1024 && count < MISS_ENTRIES; k++) begin
      offset = {24'd0, 12'(k), 12'd0};
      if (slice_of(header_vpn_of(13, offset)) == slice && slice_of(pixel_vpn_of(13, offset)) != slice) begin
        header[count] = header_vpn_of(13, offset);
        hold_page(1'b1, header[count]);
        push((count % 2 == 0) ? 0 : 3, lookup(13, offset, 8'd0));
        wait_walk(1'b1, header[count], 2000, "last entry fill-up");
        count++;
      end
    end
    release_page(1'b1, header[0]);
    wait_fill(1'b1, header[0], 2000, "last entry");
    cycles(SETTLE_CYCLES + 40);

    hold_page(1'b0, pixel_vpn_of(14, ahead));
    push(1, lookup(14, start + 48'h100, 8'd0));
    wait_walk(1'b0, pixel_vpn_of(14, ahead), 2000, "last entry lookahead");
    cycles(40);
    push(2, status(slice, 8'(1 << F_ENTRIES), 64'd2));
    wait_port(2, 2000, "last entry status");

    for (int j = 1; j < MISS_ENTRIES; j++) release_page(1'b1, header[j]);
    release_page(1'b0, pixel_vpn_of(14, ahead));
    wait_quiet(5000, "last entry");
    case_label = "";
  endtask

  // every tag of every port merges into one entry per port in one slice
  task automatic merged_tags();
    logic [47:0] offset [PORTS];
    logic [35:0] pixel  [PORTS];
    int          k;
    case_setup(4, 4, 4, 2);
    for (int s = 0; s < SLICES; s++) begin
      case_label = $sformatf("merged tags in slice %0d", s);
      k = 0;
      for (int p = 0; p < PORTS; p++) begin
        do begin
          offset[p] = {24'd0, 12'(64 * s + k), 12'd0};
          k++;
        end while (slice_of(pixel_vpn_of(4, offset[p])) != s);
        pixel[p] = pixel_vpn_of(4, offset[p]);
        hold_page(1'b0, pixel[p]);
        for (int t = 0; t < TAGS; t++) push(p, lookup(4, offset[p] + {36'd0, 4'(t), 8'h00}, 8'd0));
      end
      for (int p = 0; p < PORTS; p++) wait_sent(p, 3000, "merged tags");
      cycles(40);
      for (int p = 0; p < PORTS; p++) release_page(1'b0, pixel[p]);
      wait_quiet(5000, "merged tags");
      for (int p = 0; p < PORTS; p++) expect_walks(1'b0, pixel[p], 1, "merged tags");
    end
    case_label = "";
  endtask

  // Pairs of one port on one pixel page share one entry. Four slices at a
  // time hold one waiting entry for each port, counted by a status read.
  // Header pages are kept out of those slices, whose miss tables the held
  // pixel walks fill, because a header half that finds no entry is replayed.
  task automatic merged_entries();
    logic [47:0] offset [PORTS][4];
    logic [35:0] pixel  [PORTS][4];
    int          page;
    int          slice;
    page = 2048;
    for (int group = 0; group < 2; group++) begin
      case_label = $sformatf("merged entries in slices %0d to %0d", 4 * group, 4 * group + 3);
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 4; j++) begin
          slice = 4 * group + j;
          do begin
            offset[p][j] = {24'd0, 12'(page), 12'd0};
            page++;
          end while (slice_of(pixel_vpn_of(4, offset[p][j])) != slice ||
                     (slice_of(header_vpn_of(4, offset[p][j])) >> 2) == group);
          pixel[p][j] = pixel_vpn_of(4, offset[p][j]);
          hold_page(1'b0, pixel[p][j]);
        end
      for (int t = 0; t < 3; t++)
        for (int j = 0; j < 4; j++)
          for (int p = 0; p < PORTS; p++)
            push(p, lookup(4, offset[p][j] + {36'd0, 4'(5 * t + p), 8'h00}, 8'd0));
      for (int p = 0; p < PORTS; p++) wait_sent(p, 3000, "merged entries");
      cycles(80);
      for (int j = 0; j < 4; j++)
        push(j, status(4 * group + j, 8'(1 << F_ENTRIES), {58'd0, 5'(PORTS), 1'b0}));
      for (int p = 0; p < PORTS; p++) wait_sent(p, 3000, "merged entries status");
      cycles(20);
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 4; j++) release_page(1'b0, pixel[p][j]);
      wait_quiet(5000, "merged entries");
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 4; j++) expect_walks(1'b0, pixel[p][j], 1, "merged entries");
    end
    case_label = "";
  endtask

  // Merges reach every entry. Two slices at a time hold seven entries, each
  // of which takes a second tag. A new entry then takes the eighth place,
  // the first entry completes, and the seven that are left take a third tag.
  // Header pages are kept out of the two slices, as in merged_entries.
  task automatic merge_every_entry();
    logic [47:0] offset [2][8];
    logic [35:0] pixel  [2][8];
    int          page;
    int          slice;
    page = 3072;
    for (int group = 0; group < 4; group++) begin
      case_label = $sformatf("merges into every entry of slices %0d and %0d", 2 * group, 2 * group + 1);
      for (int j = 0; j < 2; j++)
        for (int k = 0; k < PAIR_ENTRIES; k++) begin
          slice = 2 * group + j;
          do begin
            offset[j][k] = {24'd0, 12'(page), 12'd0};
            page++;
          end while (slice_of(pixel_vpn_of(4, offset[j][k])) != slice ||
                     (slice_of(header_vpn_of(4, offset[j][k])) >> 1) == group);
          pixel[j][k] = pixel_vpn_of(4, offset[j][k]);
          hold_page(1'b0, pixel[j][k]);
        end

      // seven entries, then a second tag for each
      for (int k = 0; k < PAIR_ENTRIES - 1; k++) begin
        for (int j = 0; j < 2; j++) push(k % PORTS, lookup(4, offset[j][k], 8'd0));
        wait_sent(k % PORTS, 2000, "merges into every entry");
        cycles(8);
      end
      for (int k = 0; k < PAIR_ENTRIES - 1; k++)
        for (int j = 0; j < 2; j++) push(k % PORTS, lookup(4, offset[j][k] + 48'h100, 8'd0));
      for (int p = 0; p < PORTS; p++) wait_sent(p, 3000, "merges into every entry");
      cycles(80);
      for (int j = 0; j < 2; j++)
        push(j, status(2 * group + j, 8'(1 << F_ENTRIES), 64'(2 * (PAIR_ENTRIES - 1))));
      for (int p = 0; p < PORTS; p++) wait_sent(p, 3000, "merges into every entry status");
      cycles(20);

      // the eighth entry, the first one freed, and a third tag for the rest
      for (int j = 0; j < 2; j++) push(3, lookup(4, offset[j][PAIR_ENTRIES - 1], 8'd0));
      wait_sent(3, 2000, "merges into every entry");
      cycles(20);
      for (int j = 0; j < 2; j++) release_page(1'b0, pixel[j][0]);
      for (int j = 0; j < 2; j++) wait_fill(1'b0, pixel[j][0], 3000, "merges into every entry");
      cycles(SETTLE_CYCLES + 40);
      for (int k = 1; k < PAIR_ENTRIES; k++)
        for (int j = 0; j < 2; j++) push(k % PORTS, lookup(4, offset[j][k] + 48'h200, 8'd0));
      for (int p = 0; p < PORTS; p++) wait_sent(p, 3000, "merges into every entry");
      cycles(80);
      for (int j = 0; j < 2; j++)
        push(j, status(2 * group + j, 8'(1 << F_ENTRIES), 64'(2 * (PAIR_ENTRIES - 1))));
      for (int p = 0; p < PORTS; p++) wait_sent(p, 3000, "merges into every entry status");
      cycles(20);
      for (int j = 0; j < 2; j++)
        for (int k = 1; k < PAIR_ENTRIES; k++) release_page(1'b0, pixel[j][k]);
      wait_quiet(5000, "merges into every entry");
      for (int j = 0; j < 2; j++)
        for (int k = 0; k < PAIR_ENTRIES; k++) expect_walks(1'b0, pixel[j][k], 1, "merges into every entry");
    end
    case_label = "";
  endtask

  // Demand entries do not count against the lookahead cap. Four held demand
  // pairs and four lookahead pairs fill two slices. Once the demand pairs
  // complete, further lookahead pairs are still dropped. Among them, other
  // ports launch pairs onto the held lookahead pages, whose waiting pixel
  // walks record them without a new miss-table entry, so that only the
  // pair-tracking cap can drop them.
  task automatic lookahead_after_demand(int d_demand);
    logic [47:0] offset;
    logic [47:0] launch [$];
    logic [35:0] ahead  [$];
    logic [35:0] demand [$];
    int          distance;
    int          page;
    int          placed [2];
    int          target;
    logic [35:0] header;
    distance = 3;
    // The lookahead pairs follow descriptor 9's header page, which must stay
    // loaded: a lookahead follower whose header data is absent is dropped
    // (specification, section Hold registers). The header TLB is direct
    // mapped, and two header pages with equal VPN[9:0] share a slice and a
    // set, so the demand descriptor's header page is drawn apart from it.
    do header = header_base(d_demand, 27'(rand64()));
    while (header[9:0] == desc_header[9][9:0]);
    configure(0, d_demand, pixel_base(d_demand, 27'(rand64())), header, 12, 0, 1'b1);
    wait_quiet(2000, "lookahead after demand setup");
    push(2, lookup(d_demand, 48'h0, 8'd0));
    wait_quiet(2000, "lookahead after demand warm-up");
    settle_walks(3000);
    page = 1024;
    for (int group = 0; group < 4; group++) begin
      case_label = $sformatf("lookahead cap after demand in slices %0d and %0d", 2 * group, 2 * group + 1);
      ahead.delete();
      launch.delete();
      demand.delete();
      for (int j = 0; j < 2; j++)
        for (int k = 0; k < LOOKAHEAD_CAP; k++) begin
          do begin
            offset = {24'd0, 12'(page), 12'd0};
            page++;
          end while (slice_of(pixel_vpn_of(d_demand, offset)) != 2 * group + j);
          demand.push_back(pixel_vpn_of(d_demand, offset));
          hold_page(1'b0, demand[$]);
          push(k % PORTS, lookup(d_demand, offset, 8'd0));
          wait_sent(k % PORTS, 2000, "lookahead after demand");
          cycles(8);
        end

      // lookahead pairs up to the cap and beyond, then once more after the
      // demand pairs have completed
      for (int phase = 0; phase < 2; phase++) begin
        target = (phase == 0) ? LOOKAHEAD_CAP + 2 : LOOKAHEAD_CAP + 4;
        placed = '{0, 0};
        for (int i = 0; i < ahead.size(); i++) placed[slice_of(ahead[i]) & 1]++;
        while (placed[0] < target || placed[1] < target) begin
          if (page >= 4000) begin
            fail("lookahead after demand: no more pages");
            $finish;
          end
          offset = {24'd0, 12'(page), 12'd0};
          page = page + 2;
          for (int k = 0; k < 2; k++)
            if (slice_of(pixel_vpn_of(9, offset + {32'd0, 4'(distance), 12'd0})) == 2 * group + k &&
                (slice_of(pixel_vpn_of(9, offset)) >> 1) != group && placed[k] < target) begin
              placed[k]++;
              ahead.push_back(pixel_vpn_of(9, offset + {32'd0, 4'(distance), 12'd0}));
              hold_page(1'b0, ahead[$]);
              if (phase == 0) launch.push_back(offset);
              push(ahead.size() % PORTS, lookup(9, offset, 8'd0));
              wait_sent(ahead.size() % PORTS, 2000, "lookahead after demand");
              cycles(10);
            end
        end

        // The held pages again, each from the three other ports. The offers
        // of a page are spaced 10 and 11 cycles apart, so that they do not
        // all reach the slice in cycles of one parity.
        if (phase == 1)
          foreach (launch[i])
            for (int k = 0; k < 3 + loop_pad; k++) begin
              push((i + 2 + k) % PORTS, lookup(9, launch[i], 8'd0));
              wait_sent((i + 2 + k) % PORTS, 2000, "lookahead after demand on held pages");
              cycles(10 + k);
            end
        cycles(60);
        for (int k = 0; k < 2; k++)
          push(k, status(2 * group + k, 8'(1 << F_ENTRIES),
                         64'(2 * ((phase == 0) ? 2 * LOOKAHEAD_CAP : LOOKAHEAD_CAP))));
        for (int p = 0; p < PORTS; p++) wait_sent(p, 2000, "lookahead after demand status");
        cycles(20);
        if (phase == 0) begin
          foreach (demand[i]) release_page(1'b0, demand[i]);
          foreach (demand[i]) wait_fill(1'b0, demand[i], 3000, "lookahead after demand");
          cycles(SETTLE_CYCLES + 40);
        end
      end
      foreach (ahead[i]) release_page(1'b0, ahead[i]);
      wait_quiet(3000, "lookahead after demand");
      settle_walks(5000);
    end
    case_label = "";
  endtask

  // Pairs of one group for fault_completions, from page on: the pixel page
  // in one of the group's two slices and the header page outside them.
  function automatic bit completion_group(int d, int group, int limit, inout int page,
                                          output logic [47:0] offsets [$]);
    logic [47:0] offset;
    logic [35:0] pixel;
    logic [35:0] header;
    int          placed [2];
    int          header_count [SLICES];
    offsets.delete();
    placed = '{0, 0};
    for (int s = 0; s < SLICES; s++) header_count[s] = 0;
    while (placed[0] < PAIR_ENTRIES || placed[1] < PAIR_ENTRIES) begin
      if (page >= limit) return 1'b0;
      offset = {24'd0, 12'(page), 12'd0};
      page++;
      pixel = pixel_vpn_of(d, offset);
      header = header_vpn_of(d, offset);
      if ((slice_of(pixel) >> 1) == group && placed[slice_of(pixel) & 1] < PAIR_ENTRIES &&
          (slice_of(header) >> 1) != group && header_count[slice_of(header)] < MISS_ENTRIES - 2) begin
        placed[slice_of(pixel) & 1]++;
        header_count[slice_of(header)]++;
        offsets.push_back(offset);
      end
    end
    return 1'b1;
  endfunction

  function automatic bit completion_pages_fit(int d);
    int          page;
    logic [47:0] offsets [$];
    for (int kind = 0; kind < 2 + loop_pad; kind++) begin
      page = 2048 * kind;
      for (int group = 0; group < 4 + loop_pad; group++)
        if (!completion_group(d, group, 2048 * (kind + 1), page, offsets)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every entry of every slice completes a pair whose pixel or header walk
  // faults. The faulting walks are held until all entries of two slices wait.
  task automatic fault_completions(int d);
    logic [47:0] offset [$];
    logic [35:0] vpn    [$];
    logic [35:0] pixel;
    logic [35:0] header;
    int          page;
    int          tries;

    // The slices of a pair repeat every 128 pages, and about one base in
    // seven never gives some group enough pairs, so such bases are redrawn.
    tries = 0;
    do begin
      configure(0, d, pixel_base(d, 27'(rand64())), header_base(d, 27'(rand64())), 1, 0, 1'b1);
      wait_quiet(2000, "fault completions setup");
      tries++;
    end while (!completion_pages_fit(d) && tries < 32);

    // The header faults take the upper half of the pages, so that none of
    // their header pages was loaded by the pixel pass.
    for (int kind = 0; kind < 2; kind++) begin
      page = 2048 * kind;
      for (int group = 0; group < 4; group++) begin
        case_label = $sformatf("%s faults in completions of slices %0d and %0d", kind ? "header" : "pixel",
                               2 * group, 2 * group + 1);
        if (!completion_group(d, group, 2048 * (kind + 1), page, offset)) begin
          fail($sformatf("fault completions: no pages for slices %0d and %0d after %0d bases",
                         2 * group, 2 * group + 1, tries));
          $finish;
        end
        vpn.delete();
        foreach (offset[i]) begin
          pixel = pixel_vpn_of(d, offset[i]);
          header = header_vpn_of(d, offset[i]);
          if (vpn.size() == 0 || vpn[$] != (kind ? header : pixel)) begin
            vpn.push_back(kind ? header : pixel);
            fault_from[page_key(1'(kind), vpn[$])] = epoch[region_of(vpn[$])];
            hold_page(1'(kind), vpn[$]);
          end
        end
        foreach (offset[i]) push(i % PORTS, lookup(d, offset[i], 8'd0));
        for (int p = 0; p < PORTS; p++) wait_sent(p, 3000, "fault completions");
        cycles(60);
        foreach (vpn[i]) release_page(1'(kind), vpn[i]);
        wait_quiet(5000, "fault completions");
      end
    end
    case_label = "";
  endtask

  // Lookahead pairs take at most half of a slice's entries. Each demand pair
  // of a new pixel page starts a lookahead pair whose pixel walk is held, and
  // the header page is shared and already loaded.
  task automatic lookahead_cap();
    logic [47:0] offset;
    logic [35:0] ahead [$];
    int          distance;
    int          page;
    int          placed [2];
    distance = 3;
    configure(0, 9, pixel_base(9, 27'(rand64()) & 27'h3FF_FF00), header_base(9, 27'(rand64())),
              12, distance, 1'b1);
    wait_quiet(2000, "lookahead cap setup");
    push(1, lookup(9, 48'h1000, 8'd0));
    wait_quiet(2000, "lookahead cap warm-up");
    settle_walks(3000);
    page = 16;
    for (int group = 0; group < 4; group++) begin
      case_label = $sformatf("lookahead cap in slices %0d and %0d", 2 * group, 2 * group + 1);
      ahead.delete();
      placed = '{0, 0};
      while (placed[0] < LOOKAHEAD_CAP + 2 || placed[1] < LOOKAHEAD_CAP + 2) begin
        offset = {24'd0, 12'(page), 12'd0};
        page = page + 2;
        for (int k = 0; k < 2; k++)
          if (slice_of(pixel_vpn_of(9, offset + {32'd0, 4'(distance), 12'd0})) == 2 * group + k &&
              placed[k] < LOOKAHEAD_CAP + 2) begin
            placed[k]++;
            ahead.push_back(pixel_vpn_of(9, offset + {32'd0, 4'(distance), 12'd0}));
            hold_page(1'b0, ahead[$]);
            push(ahead.size() % PORTS, lookup(9, offset, 8'd0));
            wait_sent(ahead.size() % PORTS, 2000, "lookahead cap");
            cycles(10);
          end
      end
      wait_quiet(3000, "lookahead cap demand");
      cycles(20);
      for (int k = 0; k < 2; k++)
        push(k, status(2 * group + k, 8'(1 << F_ENTRIES), {58'd0, 5'(LOOKAHEAD_CAP), 1'b0}));
      wait_quiet(2000, "lookahead cap status");
      foreach (ahead[i]) release_page(1'b0, ahead[i]);
      settle_walks(5000);
    end
    case_label = "";
  endtask

  task automatic wait_fill(logic kind, logic [35:0] vpn, int limit, string what);
    longint start;
    start = core_cycle;
    while (!fill_time.exists(page_key(kind, vpn))) begin
      @(posedge clk_core);
      if (core_cycle - start > longint'(limit)) begin
        report_outstanding();
        fail($sformatf("%s: no fill for %s within %0d cycles", what, page_history(kind, vpn), limit));
        $finish;
      end
    end
  endtask

  // After a walk reset each slice sends its walks again oldest first. The
  // first and sixth entries are held by the MMU across the reset while the
  // others fill, so the two misses that follow take entries below the sixth.
  task automatic resend_order(int d);
    logic [47:0] offset [4][8];
    logic [35:0] pixel  [4][8];
    int          page;
    int          slice;
    configure(0, d, pixel_base(d, 27'(rand64()) & 27'h3FF_F000), header_base(d, 27'(rand64())),
              15, 0, 1'b1);
    wait_quiet(2000, "resend order setup");
    push(1, lookup(d, 48'h0, 8'd0));
    wait_quiet(2000, "resend order warm-up");
    settle_walks(3000);
    page = 1;
    for (int group = 0; group < 2; group++) begin
      case_label = $sformatf("resend order in slices %0d to %0d", 4 * group, 4 * group + 3);
      for (int j = 0; j < 4; j++) begin
        slice = 4 * group + j;
        for (int k = 0; k < 8; k++) begin
          do begin
            offset[j][k] = {24'd0, 12'(page), 12'd0};
            page++;
          end while (slice_of(pixel_vpn_of(d, offset[j][k])) != slice);
          pixel[j][k] = pixel_vpn_of(d, offset[j][k]);
          if (k < 6) hold_page(1'b0, pixel[j][k]);
        end
      end

      // six entries a slice in allocation order
      for (int k = 0; k < 6; k++) begin
        for (int j = 0; j < 4; j++) push(j, lookup(d, offset[j][k], 8'd0));
        for (int j = 0; j < 4; j++) wait_sent(j, 2000, "resend order");
        cycles(12);
      end
      for (int j = 0; j < 4; j++)
        for (int k = 1; k < 5; k++) release_page(1'b0, pixel[j][k]);
      for (int j = 0; j < 4; j++)
        for (int k = 1; k < 5; k++) wait_fill(1'b0, pixel[j][k], 3000, "resend order");
      cycles(SETTLE_CYCLES + 40);

      // link down with the first and sixth entries sent, then two new misses
      mmu_credit_delay = 300;
      min_reset(1'b0, 1'b1);
      while (mmu_link) @(posedge clk_core);
      for (int s = 0; s < SLICES; s++) order_expect[s].delete();
      for (int j = 0; j < 4; j++) begin
        release_page(1'b0, pixel[j][0]);
        release_page(1'b0, pixel[j][5]);
        order_expect[4 * group + j].push_back(page_key(1'b0, pixel[j][0]));
        order_expect[4 * group + j].push_back(page_key(1'b0, pixel[j][5]));
        order_expect[4 * group + j].push_back(page_key(1'b0, pixel[j][6]));
        order_expect[4 * group + j].push_back(page_key(1'b0, pixel[j][7]));
      end
      order_check = 1'b1;
      for (int k = 6; k < 8; k++) begin
        for (int j = 0; j < 4; j++) push(j, lookup(d, offset[j][k], 8'd0));
        for (int j = 0; j < 4; j++) wait_sent(j, 2000, "resend order");
        cycles(12);
      end
      wait_quiet(8000, "resend order");
      order_check = 1'b0;
      mmu_credit_delay = 0;
      for (int s = 0; s < SLICES; s++)
        if (order_expect[s].size() != 0)
          fail($sformatf("slice %0d sent %0d walks fewer than expected", s, order_expect[s].size()));
    end
    case_label = "";
  endtask

  // The same order with one slice at a time, so that no other slice's walks
  // are granted between its own. Each slice runs three times, with the first
  // credit one walk cycle later each time, so that the first credits arrive
  // at three different phases of the core clock.
  task automatic resend_order_alone(int d);
    logic [47:0] offset [8];
    logic [35:0] pixel  [8];
    int          page;
    mmu_latency(4, 12);
    configure(0, d, pixel_base(d, 27'(rand64()) & 27'h3FF_F000), header_base(d, 27'(rand64())),
              15, 0, 1'b1);
    wait_quiet(2000, "resend order setup");
    push(1, lookup(d, 48'h0, 8'd0));
    wait_quiet(2000, "resend order warm-up");
    settle_walks(3000);
    page = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int step = 0; step < 3; step++) begin
        case_label = $sformatf("resend order in slice %0d alone, credit delay step %0d", slice, step);
        for (int k = 0; k < 8; k++) begin
          do begin
            offset[k] = {24'd0, 12'(page), 12'd0};
            page++;
          end while (slice_of(pixel_vpn_of(d, offset[k])) != slice);
          pixel[k] = pixel_vpn_of(d, offset[k]);
          if (k < 6) hold_page(1'b0, pixel[k]);
        end

        // six entries, the middle four filled
        for (int k = 0; k < 6; k++) begin
          push(0, lookup(d, offset[k], 8'd0));
          wait_sent(0, 2000, "resend order");
          cycles(12);
        end
        for (int k = 1; k < 5; k++) release_page(1'b0, pixel[k]);
        for (int k = 1; k < 5; k++) wait_fill(1'b0, pixel[k], 3000, "resend order");
        cycles(SETTLE_CYCLES + 40);

        // link down, then two new misses before the first credit
        mmu_credit_delay = 60 + step;
        min_reset(1'b0, 1'b1);
        while (mmu_link) @(posedge clk_core);
        for (int s = 0; s < SLICES; s++) order_expect[s].delete();
        release_page(1'b0, pixel[0]);
        release_page(1'b0, pixel[5]);
        order_expect[slice].push_back(page_key(1'b0, pixel[0]));
        order_expect[slice].push_back(page_key(1'b0, pixel[5]));
        order_expect[slice].push_back(page_key(1'b0, pixel[6]));
        order_expect[slice].push_back(page_key(1'b0, pixel[7]));
        order_check = 1'b1;
        for (int k = 6; k < 8; k++) begin
          push(0, lookup(d, offset[k], 8'd0));
          wait_sent(0, 2000, "resend order");
          cycles(12);
        end
        wait_quiet(8000, "resend order");
        order_check = 1'b0;
        mmu_credit_delay = 0;
        if (order_expect[slice].size() != 0)
          fail($sformatf("slice %0d sent %0d walks fewer than expected", slice, order_expect[slice].size()));
      end
    end
    case_label = "";
  endtask

  // Each slice sends its waiting walks oldest first. Credits come back slowly
  // after a long delay, so that every slice holds several waiting entries.
  task automatic walk_order(int d);
    logic [47:0] offset;
    logic [35:0] pixel;
    logic [35:0] header;
    int          count [SLICES];
    int          placed;
    mmu_init_credits = 4;
    mmu_credit_delay = 500;
    mmu_credit_prob = 24;
    min_reset(1'b0, 1'b1);
    wait_link_only(2000);
    mmu_credit_delay = 0;
    cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      count[s] = 0;
      order_expect[s].delete();
    end
    order_check = 1'b1;
    case_label = "walk order";
    placed = 0;
    for (int j = 0; j < 512 && placed < 28; j++) begin
      offset = {12'd0, 12'h3C0, 11'(j), 1'b0, 12'd0};
      pixel = pixel_vpn_of(d, offset);
      header = header_vpn_of(d, offset);
      if (slice_of(pixel) != slice_of(header) && count[slice_of(pixel)] < 6 && count[slice_of(header)] < 6 &&
          !walk_count.exists(page_key(1'b0, pixel)) && !walk_count.exists(page_key(1'b1, header))) begin
        count[slice_of(pixel)]++;
        count[slice_of(header)]++;
        order_expect[slice_of(pixel)].push_back(page_key(1'b0, pixel));
        order_expect[slice_of(header)].push_back(page_key(1'b1, header));
        push(placed % PORTS, lookup(d, offset, 8'd0));
        wait_sent(placed % PORTS, 200, "walk order");
        cycles(3);
        placed++;
      end
    end
    wait_quiet(8000, "walk order");
    order_check = 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (order_expect[s].size() != 0)
        fail($sformatf("slice %0d sent %0d walks fewer than expected", s, order_expect[s].size()));
    case_label = "";
    mmu_credit_prob = 256;
    restart_link(MAX_CREDITS);
  endtask

  // After a demand walk of slice s the rotation puts every other slice ahead
  // of s. Each trial sends one pixel miss of slice s alone, then a pair whose
  // pixel page misses in s and whose header page misses in another slice, so
  // that both slices offer a demand walk in the same cycle. The pair follows
  // the lone miss by 0 to 3 extra cycles, so that its walks reach the arbiter
  // in both phases of the cycles that follow the first grant. Both
  // descriptors have ratio 15, so each has one header page, and the pair's
  // header page is written anew for each trial.
  task automatic walk_rotation(int da, int db);
    logic [47:0] lone;
    logic [47:0] split;
    logic [35:0] lone_pixel;
    logic [35:0] pixel;
    logic [35:0] header;
    int          warm_slice;
    int          other;
    int          page;
    int          checked;
    do begin
      configure(0, da, pixel_base(da, 27'(rand64())), header_base(da, 27'(rand64())), 15, 0, 1'b1);
      wait_quiet(2000, "walk rotation setup");
    end while (page_fault(1'b1, desc_header[da]));
    configure(0, db, pixel_base(db, 27'(rand64())), header_base(db, 27'(rand64())), 15, 0, 1'b1);
    push(0, lookup(da, 48'h0, 8'd0));
    wait_quiet(2000, "walk rotation warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);
    warm_slice = slice_of(desc_header[da]);
    page = 1;
    checked = 0;

    for (int s = 0; s < SLICES; s++) begin
      for (int step = 0; step < 4; step++) begin
        other = (s + 4 + step) % SLICES;
        while (other == s || other == warm_slice) other = (other + 1) % SLICES;
        case_label = $sformatf("walk rotation after slice %0d, slice %0d beside it, step %0d", s, other, step);
        do begin
          header = aim_slice(header_base(db, 27'(rand64())), other);
        end while (walk_count.exists(page_key(1'b1, header)));
        push(2, write(db, 1, base_value(header)));
        do begin
          lone = {12'd0, 24'(page), 12'd0};
          page++;
          lone_pixel = pixel_vpn_of(da, lone);
        end while (slice_of(lone_pixel) != s || walk_count.exists(page_key(1'b0, lone_pixel)));
        do begin
          split = {12'd0, 24'(page), 12'd0};
          page++;
          pixel = pixel_vpn_of(db, split);
        end while (slice_of(pixel) != s || walk_count.exists(page_key(1'b0, pixel)));
        wait_quiet(2000, "walk rotation header page");

        push(0, lookup(da, lone, 8'd0));
        wait_sent(0, 200, "walk rotation");
        cycles(step);
        push(1, lookup(db, split, 8'd0));
        wait_quiet(3000, "walk rotation");
        settle_walks(3000);

        expect_walks(1'b0, lone_pixel, 1, "walk rotation");
        expect_walks(1'b0, pixel, 1, "walk rotation");
        expect_walks(1'b1, header, 1, "walk rotation");
        if (walk_count.exists(page_key(1'b0, pixel)) && walk_count.exists(page_key(1'b1, header))) begin
          checked++;
          if (last_request[page_key(1'b0, pixel)] < last_request[page_key(1'b1, header)])
            fail($sformatf("walk of pixel page %h from slice %0d sent before the header page %h from slice %0d, although slice %0d had the last demand walk",
                           pixel, s, header, other, s));
        end
      end
    end
    case_label = "";
    $display("CASE walk_rotation pairs %0d", checked);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================
  task automatic case_reset_figures();
    case_pairs = 0;
    case_latency_max = 0;
    case_first_accept = -1;
    outstanding_max = 0;
    walks_outstanding_max = 0;
    lookahead_header_walks = 0;
    fill_run_max = 0;
  endtask

  // Every port, then two ports alone, stream hits into one slice, with
  // misses into the same slice during the first phase. Hit pairs that need
  // a slot and were accepted in the cycle after one of their port's are
  // counted, and every hit pair is held to HIT_LIMIT.
  task automatic case_back_to_back_hits(int slice);
    int          masks [3];
    int          p;
    int          step;
    masks = '{4'b1111, 4'b0011, 4'b0101};
    run_pairs = 0;
    run_triples = 0;
    run_latency_max = 0;
    step = 201;
    for (int phase = 0; phase < 3; phase++) begin
      case_label = $sformatf("back-to-back hits, ports %4b", masks[phase]);
      for (int q = 0; q < PORTS; q++) begin
        gen_mode[q] = masks[phase][q] ? GEN_LIST : GEN_OFF;
        gen_desc[q] = q;
        gen_prob[q] = 256;
      end
      if (phase == 0) begin
        repeat (16) begin
          cycles(rand_range(20, 40));
          p = rand_below(PORTS);
          push(p, lookup(p, page_offset(p, stripe_page(p, 16 * p + rand_below(16), slice, step)), 8'd0));
          step = (step + 2) % 512;
        end
      end else begin
        cycles(400);
      end
      generators_off();
      wait_quiet(3000, "back-to-back hits");
    end
    case_label = "";
    $display("CASE S1 back_to_back_hits slice %0d pairs %0d worst_latency %0d three_in_a_row %0d",
             slice, run_pairs, run_latency_max, run_triples);
    if (run_pairs == 0)
      fail("back-to-back hits: no hit pair needing a slot was accepted right behind another of its port");
  endtask

  // Port 0's leader on header page H reads H while port 1's invalidation is
  // applied, swept over the cycles around the leader's slice cycle. H is
  // remapped before the invalidation and port 0 keeps sending pairs on H, so
  // some are accepted just after the acknowledgement. In the second half the
  // leader's pixel walk is held, so the pair waits in its entry across the
  // invalidation.
  task automatic case_header_hold_invalidation();
    logic [47:0] base;
    logic [47:0] lead;
    logic [35:0] pixel;
    int          inv_step;
    bit          held;
    bit          one;
    int          inv_cycle;
    real         anchor;
    case_setup(13, 13, 13, 4);
    case_reset_figures();
    remapped_checked = 0;
    remapped_gap_min = 1000000;
    for (int i = 0; i < 28; i++) begin
      inv_step = i % 14 - 4;
      held = (i >= 14);
      one = i % 2;
      base = {12'd0, 12'(i + 1), 24'd0};
      lead = base + 48'h1000;
      pixel = pixel_vpn_of(13, lead);
      case_label = $sformatf("header hold invalidation %0d, invalidation at %0d, %s", i, inv_step,
                             held ? "pixel walk held" : "full hit");

      // H and its pixel pages loaded through another port
      for (int k = 0; k < 16; k++)
        if (!(held && k == 1)) push(2, lookup(13, base + {32'd0, 4'(k), 12'h000}, 8'd0));
      wait_quiet(3000, "header hold warm-up");
      settle_walks(3000);
      cycles(SETTLE_CYCLES);

      if (held) hold_page(1'b0, pixel);
      remap_region(13);
      remapped_header = header_vpn_of(13, base);
      remapped_on = 1'b1;
      case_first_accept = -1;
      next_anchor(anchor);
      fork
        begin
          push_at(0, lookup(13, lead + 48'h40, 8'(1 << F_CASE)), anchor - core_period + 0.2);
          for (int k = 2; k < 16; k++) push(0, lookup(13, base + {32'd0, 4'(k), 12'h040}, 8'(1 << F_CASE)));
        end
        push_at(1, invalidate(one, 13), anchor + real'(inv_step - 1) * core_period + 0.2);
      join
      wait_port(1, 2000, "header hold invalidation");
      inv_cycle = int'(tag_cycle[1][int'(cur_tag[1])]);
      case_label = $sformatf("%s, leader accepted in cycle %0d, invalidation in %0d", case_label,
                             case_first_accept, inv_cycle);

      // more pairs on H after the acknowledgement
      for (int k = 1; k < 6; k++) push(0, lookup(13, base + {32'd0, 4'(k), 12'h080}, 8'(1 << F_CASE)));
      push(3, lookup(13, base + 48'h3080, 8'(1 << F_CASE)));
      if (held) begin
        cycles(rand_range(10, 40));
        release_page(1'b0, pixel);
      end
      wait_quiet(3000, "header hold invalidation");
      remapped_on = 1'b0;
    end
    case_label = "";
    $display("CASE S2 header_hold_invalidation steps 28 pairs %0d after_ack %0d first_after_ack %0d",
             case_pairs, remapped_checked, remapped_gap_min);
    if (remapped_checked == 0) fail("header hold invalidation: no pair on H was accepted after the acknowledgement");
  endtask

  // Port 0 streams pairs on one header page H, two to each of eight pixel
  // pages, while port 3 invalidates the surface at a step that sweeps 24
  // cycles. H is remapped just before each invalidation, so hold data loaded
  // before it is old. A follower of that data granted two or more cycles
  // after the invalidation makes a fresh pair-tracking entry, and pairs
  // accepted after the acknowledgement merge into it, so the old data must
  // not be recorded there.
  task automatic case_invalidation_merge();
    logic [47:0] offset;
    case_setup(11, 11, 11, 4);
    case_reset_figures();
    for (int k = 0; k < 8; k++) push(0, lookup(11, {24'd0, 12'(k), 12'd0}, 8'd0));
    wait_quiet(2000, "invalidation merge warm-up");
    remapped_header = header_vpn_of(11, 48'd0);
    remapped_checked = 0;
    remapped_gap_min = 1000000;
    for (int i = 0; i < 60; i++) begin
      case_label = $sformatf("invalidation merge %0d, invalidation %0d cycles into the stream", i, i % 24);
      for (int k = 0; k < 32; k++) begin
        offset = {24'd0, 12'((k / 2) % 8), 12'(k * 8)};
        push(0, lookup(11, offset, 8'(1 << F_CASE)));
      end
      cycles(i % 24);
      remap_region(11);
      remapped_on = 1'b1;
      push(3, invalidate(1'b1, 11));
      wait_quiet(3000, "invalidation merge");
      remapped_on = 1'b0;
      cycles(20);
    end
    case_label = "";
    $display("CASE invalidation_merge rounds 60 pairs %0d after_ack %0d first_after_ack %0d",
             case_pairs, remapped_checked, remapped_gap_min);
    if (remapped_checked == 0) fail("invalidation merge: no pair on H was accepted after the acknowledgement");
  endtask

  // Hits keep one slice busy while another port misses into it. The miss
  // must complete within MISS_BOUND. Then the slice's pair-tracking entries
  // and miss table are filled with held walks, so that a further miss is
  // replayed while two ports stream hits, and it must complete within
  // REPLAY_BOUND of the release.
  task automatic case_fills_and_replays_under_hits(int slice);
    logic [47:0] offset;
    logic [35:0] pixel [$];
    logic [35:0] probe;
    logic [35:0] probe_header;
    int          step;
    longint      released;
    int          replay_latency;
    int          miss_count;
    int          miss_latency_max;
    case_reset_figures();

    // a warm list for port 3
    page_list[3].delete();
    for (int i = 0; i < 16; i++) begin
      page_list[3].push_back(page_offset(3, stripe_page(3, 48 + i, slice, 0)));
      push(3, lookup(3, page_list[3][i], 8'd0));
    end
    wait_quiet(3000, "fills under hits warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);

    // misses from port 1 under one stream, then three
    deadline_cycles = MISS_BOUND;
    step = 1;
    for (int phase = 0; phase < 2; phase++) begin
      case_label = (phase == 0) ? "fills under the hits of port 0" : "fills under the hits of three ports";
      gen_mode[0] = GEN_LIST;
      gen_desc[0] = 0;
      gen_prob[0] = 256;
      if (phase == 1)
        for (int q = 2; q < PORTS; q++) begin
          gen_mode[q] = GEN_LIST;
          gen_desc[q] = q;
          gen_prob[q] = 256;
        end
      for (int i = 0; i < 12; i++) begin
        push(1, lookup(1, page_offset(1, stripe_page(1, 16 + (i % 16), slice, step)),
                       8'((1 << F_DEADLINE) | (1 << F_CASE))));
        step = step + 2;
        cycles(20);
      end
      wait_port(1, 2000, "fills under hits");
      generators_off();
      wait_quiet(3000, "fills under hits");
    end
    miss_count = int'(case_pairs);
    miss_latency_max = case_latency_max;

    // every entry of the slice waits on a held pixel walk
    case_label = "replay under hits";
    configure(2, 4, pixel_base(4, 27'(rand64()) & 27'h7FF_FE00), header_base(4, 27'(rand64())), 12, 0, 1'b1);
    push(2, lookup(4, (slice == 0) ? 48'h1000 : 48'h0, 8'd0));
    wait_quiet(2000, "replay setup");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);
    for (int k = 1; k <= PAIR_ENTRIES; k++) begin
      offset = {33'd0, 6'(k), 3'(slice) ^ 3'(k), 12'h000};
      pixel.push_back(pixel_vpn_of(4, offset));
      hold_page(1'b0, pixel[$]);
      push(2, lookup(4, offset, 8'(1 << F_CASE)));
    end
    wait_sent(2, 2000, "replay setup");
    cycles(40);
    push(2, status(slice, 8'(1 << F_EXACT), {52'd0, 1'b0, 1'b0, 4'(MISS_ENTRIES), 5'(PAIR_ENTRIES), 1'b0}));
    wait_sent(2, 2000, "replay status");
    cycles(10);

    // a miss into the full slice while ports 0 and 3 stream hits
    for (int q = 0; q < PORTS; q += 3) begin
      gen_mode[q] = GEN_LIST;
      gen_desc[q] = q;
      gen_prob[q] = 256;
    end
    cycles(20);
    offset = page_offset(1, stripe_page(1, 40, slice, 501));
    probe = pixel_vpn_of(1, offset);
    probe_header = header_vpn_of(1, offset);
    push(1, lookup(1, offset, 8'd0));
    wait_sent(1, 2000, "replay probe");
    cycles(200);
    if (port_quiet(1) || walk_count.exists(page_key(1'b0, probe)) || walk_count.exists(page_key(1'b1, probe_header)))
      fail($sformatf("replay under hits: port 1's miss on %h was answered or walked while every entry of slice %0d was taken",
                     probe, slice));
    released = core_cycle;
    foreach (pixel[i]) release_page(1'b0, pixel[i]);
    wait_port(1, REPLAY_BOUND, "replay under hits");
    replay_latency = int'(core_cycle - released);
    wait_port(2, REPLAY_BOUND, "replay under hits");
    generators_off();
    wait_quiet(3000, "replay under hits");
    case_label = "";
    $display("CASE S3 fills_and_replays_under_hits slice %0d misses %0d worst_miss_latency %0d bound %0d replay_after_release %0d bound %0d",
             slice, miss_count, miss_latency_max, MISS_BOUND, replay_latency, REPLAY_BOUND);
  endtask

  // 64 demand pairs, each port's 16 tags, with their pixel pages over every
  // slice and all header pages distinct and owned by one slice. With a
  // lookahead distance, each lookahead header page is new and owned by the
  // same slice, and a first pair of each port, whose own header lies
  // elsewhere, puts lookahead walks into that miss table before the others.
  task automatic case_header_miss_table_full(int slice, int distance);
    logic [11:0] pages [$];
    logic [11:0] first;
    int          k;
    bit          taken;
    case_reset_figures();
    case_label = $sformatf("header miss table full, distance %0d", distance);
    for (int p = 0; p < PORTS; p++)
      configure(p, p + 4, pixel_base(p + 4, 27'(rand64()) & 27'h7FF_FE00) + 36'd1,
                header_base(p + 4, 27'(rand64()) & 27'h7FF_FE00), 0, distance, 1'b1);
    wait_quiet(2000, "miss table setup");
    if (distance != 0)
      for (int o = 0; o < 512 - distance && pages.size() < 32; o++)
        if (slice_of(36'(o)) == slice && slice_of(36'(o + distance)) == slice) begin
          taken = 1'b0;
          foreach (pages[j]) if (int'(pages[j]) + distance == o) taken = 1'b1;
          if (!taken) pages.push_back(12'(o));
        end
    outstanding_on = 1'b1;
    if (distance != 0) begin
      first = 12'd0;
      for (int o = 0; o < 512 - distance; o++)
        if (slice_of(36'(o)) != slice && slice_of(36'(o + distance)) == slice) begin
          taken = 1'b0;
          foreach (pages[j]) if (int'(pages[j]) == o + distance) taken = 1'b1;
          if (!taken) begin
            first = 12'(o);
            break;
          end
        end
      for (int p = 0; p < PORTS; p++) push(p, lookup(p + 4, {24'd0, first, 12'h000}, 8'(1 << F_CASE)));
      cycles(40);
    end
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 16; i++) begin
        k = 16 * p + i;
        if (distance == 0)
          push(p, lookup(p + 4, {27'd0, 6'(k), 3'(slice) ^ 3'(k), 12'h000}, 8'(1 << F_CASE)));
        else
          push(p, lookup(p + 4, {24'd0, pages[(8 * p + i) % pages.size()], 12'h000}, 8'(1 << F_CASE)));
      end
    wait_quiet(MISS_TABLE_BOUND, "header miss table full");
    outstanding_on = 1'b0;
    case_label = "";
    $display("CASE S4 header_miss_table_full slice %0d distance %0d pairs %0d accepted_in_flight_max %0d worst_latency %0d lookahead_header_walks %0d",
             slice, distance, case_pairs, outstanding_max, case_latency_max, lookahead_header_walks);
    if (distance != 0 && lookahead_header_walks == 0)
      fail("header miss table full: no lookahead header walk was sent");
  endtask

  // The MMU returns each credit on taking a walk and holds every walk of the
  // case, so the block reaches its fill places. All fills then come back to
  // back while three ports keep one slice busy with hits.
  task automatic case_fill_burst();
    int          slice;
    int          target;
    logic [35:0] pixel;
    logic [35:0] header;
    bit [36:0]   keys [$];
    logic [47:0] offsets [$];
    longint      start;
    case_reset_figures();
    slice = rand_below(SLICES);
    mmu_latency(2, 6);
    mmu_in_order = 1'b0;
    for (int q = 0; q < PORTS; q++)
      configure(q, 8 + q, pixel_base(8 + q, 27'(rand64()) & 27'h7FF_FE00),
                header_base(8 + q, 27'(rand64()) & 27'h7FF_FC00), 0, 0, 1'b1);
    wait_quiet(2000, "fill burst setup");
    for (int q = 1; q < PORTS; q++) begin
      page_list[q].delete();
      for (int i = 0; i < 16; i++) begin
        page_list[q].push_back(page_offset(8 + q, stripe_page(8 + q, 16 * q + i, slice, 0)));
        push(q, lookup(8 + q, page_list[q][i], 8'd0));
      end
    end
    wait_quiet(3000, "fill burst warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);

    // four pairs into the busy slice, twelve into the others, all held
    for (int j = 0; j < TAGS; j++) begin
      target = (j < 4) ? slice : (slice + 1 + j % (SLICES - 1)) % SLICES;
      pixel = stripe_page(8, j, target, 3);
      offsets.push_back(page_offset(8, pixel));
      header = header_vpn_of(8, offsets[$]);
      keys.push_back(page_key(1'b0, pixel));
      keys.push_back(page_key(1'b1, header));
      hold_page(1'b0, pixel);
      hold_page(1'b1, header);
    end
    case_label = "fill burst";
    for (int q = 1; q < PORTS; q++) begin
      gen_mode[q] = GEN_LIST;
      gen_desc[q] = 8 + q;
      gen_prob[q] = 256;
    end
    cycles(20);
    foreach (offsets[j]) push(0, lookup(8, offsets[j], 8'(1 << F_CASE)));
    start = core_cycle;
    while (mmu_queue.size() + mmu_busy.size() < FILL_PLACES && core_cycle - start < 400) @(posedge clk_core);
    cycles(40);
    foreach (keys[i]) release_page(keys[i][36], keys[i][35:0]);
    wait_port(0, 3000, "fill burst");
    generators_off();
    wait_quiet(3000, "fill burst");
    foreach (keys[i])
      if (!walk_count.exists(keys[i]) || walk_count[keys[i]] != 1)
        fail($sformatf("fill burst: %0d walks for %s %h, expected 1",
                       walk_count.exists(keys[i]) ? walk_count[keys[i]] : 0,
                       keys[i][36] ? "header" : "pixel", keys[i][35:0]));
    case_label = "";
    $display("CASE S5 fill_burst slice %0d walks %0d outstanding_max %0d back_to_back_fills %0d pairs %0d worst_latency %0d",
             slice, keys.size(), walks_outstanding_max, fill_run_max, case_pairs, case_latency_max);
  endtask

  // Pairs that match both hold registers of their port need no slot, so
  // each returns in exactly PIPE_CYCLES while the other three ports stream
  // pairs that need the same slice.
  task automatic case_followers_under_load(int slice);
    logic [47:0] page;
    case_reset_figures();

    // every list page loaded again, so that the streams only hit
    for (int q = 0; q < PORTS; q++)
      foreach (page_list[q][i]) push(q, lookup(q, page_list[q][i], 8'd0));
    wait_quiet(5000, "followers under load warm-up");
    settle_walks(5000);
    cycles(SETTLE_CYCLES);

    for (int p = 0; p < PORTS; p++) begin
      case_label = $sformatf("followers of port %0d under load on slice %0d", p, slice);
      for (int q = 0; q < PORTS; q++) begin
        gen_mode[q] = (q == p) ? GEN_OFF : GEN_LIST;
        gen_desc[q] = q;
        gen_prob[q] = 256;
      end
      cycles(20);
      for (int round = 0; round < 3; round++) begin
        page = page_list[p][rand_below(16)];
        push(p, lookup(p, page, 8'd0));
        wait_port(p, 2000, "followers under load");
        for (int j = 0; j < 12; j++)
          push(p, follower(lookup(p, {page[47:12], 4'(j), 8'h40}, 8'(1 << F_CASE))));
        wait_port(p, 2000, "followers under load");
      end
      generators_off();
      wait_quiet(3000, "followers under load");
    end
    case_label = "";
    $display("CASE followers_under_load slice %0d pairs %0d worst_latency %0d", slice, case_pairs, case_latency_max);
  endtask

  // A header walk faults, and its fill is on the bus in the lookup cycle of
  // port 0's pair on that header page, which then hits with the fault. Pairs
  // of ports 1 to 3 accepted in the same cycle miss their pixel halves in
  // other slices and take their header halves from the hold registers, so
  // they complete later and must carry no fault. The release of the fill is
  // swept until port 0's pair returns in PIPE_CYCLES, for every header slice
  // and every other home slice.
  task automatic case_header_fault_on_bus();
    logic [47:0] offset;
    logic [35:0] header;
    logic [47:0] other [PORTS];
    logic [35:0] block;
    int          homes [$];
    int          step;
    int          start;
    int          tag0;
    bit          together;
    int          found;
    int          tries;
    real         anchor;
    configure(0, 12, pixel_base(12, 27'(rand64())), header_base(12, 27'(rand64())), 1, 0, 1'b1);
    configure(1, 13, pixel_base(13, 27'(rand64()) & 27'h3FF_FF00), header_base(13, 27'(rand64())), 12, 0, 1'b1);
    wait_quiet(2000, "header fault setup");
    for (int q = 1; q < PORTS; q++) push(q, lookup(13, 48'h0, 8'd0));
    wait_quiet(2000, "header fault warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);
    for (int q = 1; q < PORTS; q++) push(q, lookup(13, 48'h0, 8'd0));
    wait_quiet(2000, "header fault warm-up");

    found = 0;
    tries = 0;
    start = -16;
    for (int h = 0; h < SLICES; h++) begin
      offset = 48'd0;
      for (int k = 0; k < 256; k++) begin
        offset = {24'd0, 12'(16 * h + k), 12'd0};
        if (slice_of(header_vpn_of(12, offset)) == h) break;
      end
      header = header_vpn_of(12, offset);
      fault_from[page_key(1'b1, header)] = epoch[region_of(header)];
      push(0, lookup(12, offset, 8'd0));
      wait_quiet(3000, "header fault warm-up");
      settle_walks(3000);
      cycles(SETTLE_CYCLES);

      homes.delete();
      for (int s = 0; s < SLICES; s++) if (s != h) homes.push_back(s);
      for (int round = 0; round < 3; round++) begin
        step = start;
        do begin
          case_label = $sformatf("header fault on the bus in slice %0d, round %0d, release at %0.1f cycles",
                                 h, round, real'(step) * 0.5);
          // a new block of eight pixel pages holds one page of every slice
          block = (desc_pixel[13] + 36'(64 + 8 * tries)) & ~36'h7;
          for (int q = 1; q < PORTS; q++) begin
            other[q] = 48'd0;
            if (3 * round + q - 1 < homes.size())
              other[q] = page_offset(13, aim_slice(block, homes[3 * round + q - 1]));
          end
          hold_page(1'b1, header);
          push(0, lookup(12, offset + 48'h40, 8'd0));
          wait_walk(1'b1, header, 500, "header fault on the bus");
          cycles(16);
          @(posedge clk_core);
          anchor = $realtime + 14.0 * core_period;
          fork
            release_at(1'b1, header, anchor + real'(step) * 0.5 * core_period);
            begin
              wait_until(anchor - core_period + 0.2);
              push(0, lookup(12, offset + 48'h80, 8'd0));
              for (int q = 1; q < PORTS; q++)
                if (other[q] != 48'd0) push(q, lookup(13, other[q], 8'd0));
            end
          join
          wait_sent(0, 200, "header fault on the bus");
          tag0 = int'(cur_tag[0]);
          together = 1'b1;
          for (int q = 1; q < PORTS; q++) begin
            wait_sent(q, 200, "header fault on the bus");
            if (other[q] != 48'd0 && tag_cycle[q][int'(cur_tag[q])] != tag_cycle[0][tag0]) together = 1'b0;
          end
          wait_quiet(3000, "header fault on the bus");
          tries++;
          step++;
        end while (!(together && tag_latency[0][tag0] == PIPE_CYCLES) && step < start + 24);
        if (together && tag_latency[0][tag0] == PIPE_CYCLES) begin
          found++;
          start = step - 4;
        end
        if (3 * round + 3 >= homes.size()) break;
      end
    end
    case_label = "";
    $display("CASE header_fault_on_bus rounds %0d tries %0d", found, tries);
    if (found == 0) fail("header fault on the bus: no fill met its lookup in cycle 3");
  endtask

  // Three lookahead and three demand pairs take six entries of each slice,
  // all waiting on held pixel walks. Two ports then launch lookahead pairs
  // into one slice in the same cycle, so they reach it in consecutive
  // cycles. The first takes the seventh entry and reaches the cap, and the
  // second must be dropped although an entry is still free.
  task automatic lookahead_cap_in_a_row();
    logic [47:0] base;
    logic [47:0] offset;
    logic [47:0] launch [PORTS];
    logic [35:0] held [$];
    int          page;
    int          group_slices [2];
    int          count;
    configure(0, 9, desc_pixel[9], desc_header[9], 12, 3, 1'b1);
    configure(0, 10, desc_pixel[10], desc_header[10], 12, 0, 1'b1);
    wait_quiet(2000, "lookahead cap in a row setup");
    base = 48'h100_0000;
    push(1, lookup(9, base, 8'd0));
    push(1, lookup(10, base, 8'd0));
    wait_quiet(2000, "lookahead cap in a row warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);
    page = 16;
    for (int group = 0; group < 4; group++) begin
      group_slices = '{2 * group, 2 * group + 1};
      case_label = $sformatf("lookahead cap in a row in slices %0d and %0d", 2 * group, 2 * group + 1);
      held.delete();

      // three lookahead entries, then three demand entries
      count = 0;
      for (int k = 0; k < 3; k++)
        foreach (group_slices[j]) begin
          do begin
            offset = base + {24'd0, 12'(page), 12'd0};
            page = page + 2;
          if (page >= 4000) begin
            fail("lookahead cap in a row: no more pages");
            $finish;
          end
          end while ((slice_of(pixel_vpn_of(9, offset)) >> 1) == group ||
                     slice_of(pixel_vpn_of(9, offset + 48'h3000)) != group_slices[j]);
          held.push_back(pixel_vpn_of(9, offset + 48'h3000));
          hold_page(1'b0, held[$]);
          push(count % PORTS, lookup(9, offset, 8'd0));
          wait_sent(count % PORTS, 2000, "lookahead cap in a row");
          cycles(10);
          count++;
        end
      for (int k = 0; k < 3; k++)
        foreach (group_slices[j]) begin
          do begin
            offset = base + {24'd0, 12'(page), 12'd0};
            page = page + 2;
          if (page >= 4000) begin
            fail("lookahead cap in a row: no more pages");
            $finish;
          end
          end while (slice_of(pixel_vpn_of(10, offset)) != group_slices[j]);
          held.push_back(pixel_vpn_of(10, offset));
          hold_page(1'b0, held[$]);
          push(count % PORTS, lookup(10, offset, 8'd0));
          wait_sent(count % PORTS, 2000, "lookahead cap in a row");
          cycles(8);
          count++;
        end
      cycles(60);
      foreach (group_slices[j]) push(j, status(group_slices[j], 8'(1 << F_ENTRIES), 64'(2 * 6)));
      for (int q = 0; q < PORTS; q++) wait_sent(q, 2000, "lookahead cap in a row status");
      cycles(20);

      // Every port's hold registers on the warm page, then four launches.
      // Ports 0 and 1 aim at the first slice and ports 2 and 3 at the second,
      // and the two launches of one slice use different slices themselves.
      for (int q = 0; q < PORTS; q++) push(q, lookup(9, base, 8'd0));
      for (int q = 0; q < PORTS; q++) wait_sent(q, 2000, "lookahead cap in a row hold");
      cycles(30);
      for (int q = 0; q < PORTS; q++) begin
        do begin
          launch[q] = base + {24'd0, 12'(page), 12'd0};
          page = page + 2;
          if (page >= 4000) begin
            fail("lookahead cap in a row: no more pages");
            $finish;
          end
        end while ((slice_of(pixel_vpn_of(9, launch[q])) >> 1) == group ||
                   (q % 2 == 1 && slice_of(pixel_vpn_of(9, launch[q])) == slice_of(pixel_vpn_of(9, launch[q - 1]))) ||
                   slice_of(pixel_vpn_of(9, launch[q] + 48'h3000)) != group_slices[q / 2]);
        held.push_back(pixel_vpn_of(9, launch[q] + 48'h3000));
        hold_page(1'b0, held[$]);
      end
      for (int q = 0; q < PORTS; q++) push(q, lookup(9, launch[q], 8'd0));
      for (int q = 0; q < PORTS; q++) wait_sent(q, 2000, "lookahead cap in a row launch");
      cycles(60);
      foreach (group_slices[j]) push(j, status(group_slices[j], 8'(1 << F_ENTRIES), 64'(2 * 7)));
      for (int q = 0; q < PORTS; q++) wait_sent(q, 2000, "lookahead cap in a row status");
      cycles(20);

      foreach (held[i]) release_page(1'b0, held[i]);
      wait_quiet(3000, "lookahead cap in a row");
      settle_walks(5000);
    end
    case_label = "";
  endtask

  // V and V+1 are pixel leaders accepted in consecutive cycles, so the
  // lookahead pair that V launches for V+1 follows V+1's generation, whose
  // data stays absent because V+1 misses. Both follow the header tag of L,
  // whose header misses and whose join in V+1's accepting cycle clears that
  // tag, so the lookahead pair looks up header page H. It must be dropped,
  // so no pair-tracking entry is homed in H's slice, where no other pair of
  // the case has its home. Six leaders that hit come first, so that older
  // generations hold data. The acceptance of V is aligned to each cycle of
  // the priority rotation until V+1 follows it directly.
  task automatic lookahead_after_missing_leader();
    logic [47:0] first;
    logic [47:0] header_page;
    logic [35:0] header;
    int          page;
    int          phase;
    int          leader_tag;
    int          next_tag;
    int          formed;
    int          tries;
    bit          apart;
    logic [47:0] pages [4];
    pages = '{48'h0, 48'h1000, 48'h2000, 48'h8000};
    configure(0, 14, pixel_base(14, 27'(rand64()) & 27'h3FF_FF00), header_base(14, 27'(rand64())), 12, 1, 1'b1);
    wait_quiet(2000, "missing leader setup");
    for (int k = 0; k < 8; k++) push(0, lookup(14, {24'd0, 12'(k), 12'd0}, 8'd0));
    wait_quiet(2000, "missing leader warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);
    formed = 0;
    tries = 0;
    for (int p = 0; p < PORTS; p++) begin
      phase = -1;
      for (int i = 0; i < 8; i++) begin
        case_label = $sformatf("lookahead after a missing leader, port %0d, try %0d", p, i);
        header_page = {12'd0, 12'(1 + 8 * p + i), 24'd0};
        header = header_vpn_of(14, header_page);
        page = 16;
        do begin
          first = header_page + {24'd0, 12'(page), 12'd0};
          page++;
          apart = 1'b1;
          foreach (pages[k])
            if (slice_of(pixel_vpn_of(14, first + pages[k])) == slice_of(header)) apart = 1'b0;
        end while (!apart);
        for (int k = 0; k < 6; k++) push(p, lookup(14, {24'd0, 12'(k), 12'd0}, 8'd0));
        wait_port(p, 2000, "missing leader warm-up");
        cycles(8);
        hold_page(1'b1, header);

        // L in cycle c-3, V in c, V+1 in c+1
        @(posedge clk_core);
        #0.2;
        while ((core_cycle + 1) % 4 != ((phase >= 0) ? phase : i % 4)) begin
          @(posedge clk_core);
          #0.2;
        end
        push(p, lookup(14, first + 48'h8000, 8'd0));
        repeat (3) @(posedge clk_core);
        #0.2;
        push(p, lookup(14, first, 8'd0));
        push(p, lookup(14, first + 48'h1000, 8'd0));
        wait_sent(p, 200, "missing leader");
        next_tag = int'(cur_tag[p]);
        leader_tag = -1;
        for (int t = 0; t < TAGS; t++)
          if (tag_busy[p][t] && tag_request[p][t].value == first) leader_tag = t;
        tries++;
        if (leader_tag >= 0 && tag_cycle[p][next_tag] == tag_cycle[p][leader_tag] + 1) begin
          formed++;
          if (phase < 0) phase = int'((tag_cycle[p][leader_tag] - 3) % 4);
        end
        cycles(40);
        push((p + 1) % PORTS, status(slice_of(header), 8'(1 << F_ENTRIES), 64'd0));
        wait_sent((p + 1) % PORTS, 200, "missing leader status");
        cycles(20);
        release_page(1'b1, header);
        wait_quiet(3000, "missing leader");
      end
    end
    case_label = "";
    $display("CASE lookahead_after_missing_leader tries %0d formed %0d", tries, formed);
    if (formed == 0) fail("lookahead after a missing leader: V+1 was never accepted right after V");
  endtask

  // ==========================================================================
  // Descriptor writes, hold clears and starved misses
  // ==========================================================================
  // Descriptor 0 switches between two pixel bases and two header bases, and
  // its first four pages are loaded under both.
  logic [35:0] order_pixel  [2];
  logic [35:0] order_header [2];
  int          order_page;
  bit          starve_load;
  int          miss_page;

  task automatic order_setup();
    for (int k = 0; k < 2; k++) begin
      order_pixel[k] = pixel_base(0, 27'(rand64()));
      order_header[k] = header_base(0, 27'(rand64()));
    end
    for (int k = 0; k < 2; k++) begin
      configure(0, 0, order_pixel[k], order_header[k], 4, 0, 1'b1);
      for (int j = 0; j < 4; j++) push(0, lookup(0, {24'd0, 12'(j), 12'd0}, 8'd0));
      wait_quiet(3000, "descriptor order setup");
    end
    settle_walks(3000);
    cycles(SETTLE_CYCLES);
    order_page = 64;
  endtask

  // the base of descriptor 0 that the field does not hold now
  function automatic logic [47:0] other_base(int field);
    if (field == 0) return base_value((desc_pixel[0] == order_pixel[0]) ? order_pixel[1] : order_pixel[0]);
    return base_value((desc_header[0] == order_header[0]) ? order_header[1] : order_header[0]);
  endfunction

  // Followers of port 0 are in flight when a write of descriptor 0 is
  // accepted on port 0 right behind them, or on another port a few cycles
  // later. The first follower trails its leader by three cycles.
  task automatic case_write_behind_followers();
    int          writer;
    int          field;
    int          behind;
    logic [47:0] page;
    case_label = "pixel base written right behind a follower of its port";
    push(0, lookup(0, 48'h0dd, 8'd0));
    wait_sent(0, 200, "write behind followers");
    cycles(2);
    push(0, lookup(0, 48'h164, 8'd0));
    push(0, write(0, 0, other_base(0)));
    wait_quiet(3000, "write behind followers");

    for (int i = 0; i < 24; i++) begin
      writer = i % 3;
      field = (i / 3) % 2;
      behind = 1 + i % 8;
      page = {24'd0, 12'(i % 4), 12'd0};
      case_label = $sformatf("field %0d written by port %0d behind %0d followers of port 0", field, writer, behind);
      push(0, lookup(0, page, 8'd0));
      for (int j = 1; j <= behind; j++) push(0, lookup(0, page + {36'd0, 4'(j), 8'h40}, 8'd0));
      if (writer == 0) begin
        push(0, write(0, field, other_base(field)));
      end else begin
        wait_sent(0, 200, "write behind followers");
        cycles(rand_range(0, 2));
        push(writer, write(0, field, other_base(field)));
      end
      for (int j = 9; j < 13; j++) push(0, lookup(0, page + {36'd0, 4'(j), 8'h80}, 8'd0));
      wait_quiet(3000, "write behind followers");
    end
    case_label = "";
  endtask

  // Ports 0, 2 and 3 stream runs of lookups over the four pages while port
  // 1 writes one base of descriptor 0 every 3 to 25 cycles.
  task automatic case_write_under_streams();
    int          run;
    int          writes;
    int          field;
    logic [47:0] page;
    case_label = "descriptor 0 written under three streams";
    for (int q = 0; q < PORTS; q++) begin
      if (q == 1) continue;
      run = 0;
      page = 48'd0;
      for (int n = 0; n < 600; n++) begin
        if (run == 0) begin
          page = {24'd0, 12'(rand_below(4)), 12'd0};
          run = rand_range(1, 8);
        end
        push(q, lookup(0, page + {36'd0, 4'(rand64()), 8'h00}, 8'd0));
        run--;
      end
    end
    writes = 0;
    while (script[0].size() > 0 || script[2].size() > 0 || script[3].size() > 0) begin
      cycles(rand_range(3, 25));
      field = rand_below(2);
      push(1, write(0, field, other_base(field)));
      wait_sent(1, 200, "write under streams");
      writes++;
    end
    wait_quiet(5000, "write under streams");
    case_label = "";
    $display("CASE write_under_streams writes %0d", writes);
  endtask

  // A demand pair of descriptor 0 is replayed because its pixel slice has
  // no miss-table entry or no pair-tracking entry free, and port 1 writes
  // the pixel base while it waits. The written base's page is loaded, so a
  // replay that formed its pages again would hit at once.
  task automatic case_replay_behind_write(bit pair_full);
    logic [35:0] current;
    logic [35:0] written;
    logic [47:0] probe;
    logic [47:0] offset;
    logic [35:0] held [$];
    logic [26:0] low;
    int          slice;
    int          d;
    string       full;
    slice = rand_below(SLICES);
    full = "miss table";
    if (pair_full) full = "pair tracking";
    case_label = $sformatf("replay behind a pixel base write, %s full in slice %0d", full, slice);

    // probe page in the slice, fresh under the present base
    current = desc_pixel[0];
    written = (current == order_pixel[0]) ? order_pixel[1] : order_pixel[0];
    do begin
      probe = {24'd0, 12'(order_page), 12'd0};
      order_page++;
    end while (slice_of(current + probe[47:12]) != slice ||
               walk_count.exists(page_key(1'b0, current + probe[47:12])) ||
               walk_count.exists(page_key(1'b0, written + probe[47:12])));
    push(0, write(0, 0, base_value(written)));
    push(0, lookup(0, probe, 8'd0));
    push(0, write(0, 0, base_value(current)));
    wait_quiet(3000, "replay behind write warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);

    // Header bases 8 pages above the pixel bases at ratio 0 put the two
    // pages of every pair in different slices.
    d = pair_full ? 12 : 13;
    low = 27'(rand64()) & 27'h3FF_FFC0;
    configure(2, d, pixel_base(d, low), header_base(d, low + 27'd8), 0, 0, 1'b1);
    wait_quiet(2000, "replay behind write setup");
    held.delete();
    if (pair_full) begin
      // pixel pages loaded in the slice, their header pages moved and held
      for (int k = 0; k < 1024 && held.size() < PAIR_ENTRIES; k++) begin
        offset = {24'd0, 12'(k), 12'd0};
        if (slice_of(pixel_vpn_of(d, offset)) == slice) begin
          push(2, lookup(d, offset, 8'd0));
          held.push_back(36'(k));
        end
      end
      wait_quiet(3000, "replay behind write warm-up");
      settle_walks(3000);
      cycles(SETTLE_CYCLES);
      push(2, write(d, 1, base_value(desc_header[d] + 36'h1_0000)));
      wait_quiet(2000, "replay behind write setup");
      foreach (held[i]) begin
        offset = {24'd0, 12'(held[i]), 12'd0};
        held[i] = header_vpn_of(d, offset);
        hold_page(1'b1, held[i]);
        push(2 + i % 2, lookup(d, offset, 8'd0));
        wait_walk(1'b1, held[i], 2000, "replay behind write fill-up");
      end
      cycles(40);
      push(1, status(slice, 8'(1 << F_ENTRIES), 64'(2 * PAIR_ENTRIES)));
      wait_port(1, 2000, "replay behind write status");
    end else begin
      // header walks held in the slice, their pairs homed elsewhere
      for (int k = 0; k < 1024 && held.size() < MISS_ENTRIES; k++) begin
        offset = {24'd0, 12'(k), 12'd0};
        if (slice_of(header_vpn_of(d, offset)) == slice) begin
          held.push_back(header_vpn_of(d, offset));
          hold_page(1'b1, held[$]);
          push(2 + k % 2, lookup(d, offset, 8'd0));
          wait_walk(1'b1, held[$], 2000, "replay behind write fill-up");
        end
      end
      cycles(40);
    end

    // the probe waits, then the base changes under it
    held.push_back(pixel_vpn_of(0, probe));
    hold_page(1'b0, held[$]);
    push(0, lookup(0, probe + 48'h40, 8'd0));
    wait_sent(0, 200, "replay behind write probe");
    cycles(60);
    if (port_quiet(0))
      fail($sformatf("replay behind a write: the probe on pixel %h was answered while slice %0d was full",
                     pixel_vpn_of(0, probe), slice));
    push(1, write(0, 0, base_value(written)));
    wait_sent(1, 200, "replay behind write");
    cycles(60);
    foreach (held[i]) release_page((i == held.size() - 1) ? 1'b0 : 1'b1, held[i]);
    wait_quiet(5000, "replay behind write");
    case_label = "";
  endtask

  // a fresh demand miss of descriptor 1, both pages outside the slice
  function automatic logic [47:0] starve_miss(int slice);
    logic [47:0] offset;
    do begin
      offset = {12'd0, 24'(miss_page), 12'd0};
      miss_page++;
    end while (slice_of(pixel_vpn_of(1, offset)) == slice);
    return offset;
  endfunction

  task automatic starve_traffic(int slice);
    while (starve_load) begin
      for (int q = 1; q < PORTS; q++)
        if (script[q].size() == 0) push(q, lookup(1, starve_miss(slice), 8'd0));
      @(posedge clk_core);
    end
  endtask

  // Lookahead misses take the miss table of one slice while the MMU holds
  // its queue. The MMU then serves one walk at a time, ports 1 to 3 keep
  // missing elsewhere, and a demand pair of port 0 with both pages in the
  // slice must still be answered within DEMAND_BOUND.
  task automatic case_starved_demand(int credits, int slice, inout int page);
    logic [47:0] warm [$];
    logic [47:0] offset;
    logic [47:0] probe;
    longint      start;
    longint      fills;
    int          waited;
    case_label = $sformatf("demand pair in slice %0d behind lookahead misses, %0d credits", slice, credits);

    // twelve pages outside the slice whose pages 8 ahead lie in it
    warm.delete();
    while (warm.size() < 12) begin
      offset = {12'd0, 24'(page), 12'd0};
      page++;
      if (slice_of(pixel_vpn_of(0, offset)) != slice && slice_of(pixel_vpn_of(0, offset + 48'h8000)) == slice &&
          !walk_count.exists(page_key(1'b0, pixel_vpn_of(0, offset + 48'h8000))))
        warm.push_back(offset);
    end
    push(0, write(0, 2, control_value(0, 0, 1'b1)));
    foreach (warm[k]) push(0, lookup(0, warm[k], 8'd0));
    wait_quiet(3000, "starved demand warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);
    restart_link(credits);
    push(0, write(0, 2, control_value(0, 8, 1'b1)));
    wait_quiet(2000, "starved demand lookahead on");

    // port 1's misses take every credit, then the lookahead misses wait
    mmu_take_prob = 0;
    for (int k = 0; k < 12; k++) push(1, lookup(1, starve_miss(slice), 8'd0));
    wait_sent(1, 2000, "starved demand misses");
    cycles(100);
    foreach (warm[k]) begin
      push(0, lookup(0, warm[k] + 48'h80, 8'(1 << F_EXPECT_HIT)));
      cycles(30);
    end
    cycles(100);

    // serial MMU under demand misses of ports 1 to 3
    mmu_serial = 1'b1;
    mmu_latency(SERIAL_WALK_CYCLES, SERIAL_WALK_CYCLES);
    mmu_take_prob = 256;
    starve_load = 1'b1;
    fork
      starve_traffic(slice);
    join_none
    cycles(300);
    page += 16;
    do begin
      probe = {12'd0, 24'(page), 12'd0};
      page++;
    end while (slice_of(pixel_vpn_of(0, probe)) != slice ||
               walk_count.exists(page_key(1'b0, pixel_vpn_of(0, probe))) ||
               walk_count.exists(page_key(1'b1, header_vpn_of(0, probe))));
    fills = mmu_fills;
    push(0, lookup(0, probe, 8'd0));
    wait_sent(0, 2000, "starved demand probe");
    start = core_cycle;
    while (!port_quiet(0) && core_cycle - start < DEMAND_BOUND) @(posedge clk_core);
    waited = int'(core_cycle - start);
    if (!port_quiet(0))
      fail($sformatf("demand pair on pixel %h header %h of slice %0d unanswered %0d cycles after acceptance, while the MMU answered %0d walks; a demand pair that finds the miss table full may be replayed only until an entry frees",
                     pixel_vpn_of(0, probe), header_vpn_of(0, probe), slice, waited, mmu_fills - fills));
    starve_load = 1'b0;
    mmu_serial = 1'b0;
    mmu_latency(6, 16);
    wait_quiet(20000, "starved demand");
    $display("CASE starved_demand credits %0d slice %0d waited %0d bound %0d fills %0d",
             credits, slice, waited, DEMAND_BOUND, mmu_fills - fills);
    case_label = "";
  endtask

  // ==========================================================================
  // Acceptance and grant cases
  // ==========================================================================
  // Pages A and B of each port share one header page and neither half
  // faults. The four A pixel pages lie in four different slices, and so do
  // the four B pixel pages. Every page is walked, the hold registers are
  // cleared by a descriptor write, and each port then loads A into them.
  logic [47:0] warm_page [2][PORTS];

  task automatic warm_pair_pages(int d);
    logic [47:0] block;
    bit          used [2][SLICES];
    bit          good;
    configure(0, d, pixel_base(d, 27'(rand64())), header_base(d, 27'(rand64())), 4, 0, 1'b1);
    wait_quiet(2000, "pair pages setup");
    for (int k = 0; k < 2; k++)
      for (int s = 0; s < SLICES; s++) used[k][s] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      do begin
        block = {20'd0, 12'(rand64()), 16'd0};
        warm_page[0][p] = block + {32'd0, 4'(rand64()), 12'd0};
        warm_page[1][p] = block + {32'd0, 4'(rand64()), 12'd0};
        good = (warm_page[0][p] != warm_page[1][p]) && !page_fault(1'b1, header_vpn_of(d, block));
        for (int k = 0; k < 2; k++)
          good = good && !page_fault(1'b0, pixel_vpn_of(d, warm_page[k][p])) &&
                 !used[k][slice_of(pixel_vpn_of(d, warm_page[k][p]))];
      end while (!good);
      for (int k = 0; k < 2; k++) used[k][slice_of(pixel_vpn_of(d, warm_page[k][p]))] = 1'b1;
    end

    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++) push(p, lookup(d, warm_page[k][p], 8'd0));
    wait_quiet(3000, "pair pages warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);

    push(0, write(d, 2, control_value(4, 0, 1'b1)));
    wait_quiet(2000, "pair pages hold clear");
    for (int p = 0; p < PORTS; p++) push(p, lookup(d, warm_page[0][p] + 48'h80, 8'(1 << F_EXPECT_HIT)));
    wait_quiet(2000, "pair pages hold load");
  endtask

  // Pairs that match both hold registers meet every term of the acceptance
  // rule while no replay, completion or fill is pending, so a port that
  // streams them must accept one in every cycle.
  task automatic case_follower_streams(int d);
    accept_log_on = 1'b1;
    for (int round = 0; round <= PORTS; round++) begin
      case_label = (round < PORTS) ? $sformatf("follower stream of port %0d alone", round)
                                   : "follower streams of every port";
      for (int p = 0; p < PORTS; p++) begin
        accept_log[p].delete();
        if (round == p || round == PORTS)
          for (int j = 0; j < 12; j++)
            push(p, follower(lookup(d, {warm_page[0][p][47:12], 4'(j), 8'h40}, 8'd0)));
      end
      wait_quiet(2000, "follower streams");

      for (int p = 0; p < PORTS; p++)
        for (int j = 1; j < accept_log[p].size(); j++)
          if (accept_log[p][j] != accept_log[p][j - 1] + 1) begin
            fail($sformatf("port %0d: follower %0d of a stream accepted %0d cycles after the one before, expected 1",
                           p, j, accept_log[p][j] - accept_log[p][j - 1]));
            break;
          end
    end
    accept_log_on = 1'b0;
    case_label = "";
  endtask

  // Each port's pair needs only its pixel slot, because its header page
  // matches the hold register. The four pairs are accepted in one cycle on
  // four different slices, so all are granted in their first crossbar cycle
  // and return exactly PIPE_CYCLES after acceptance.
  task automatic case_disjoint_pairs(int d);
    int set;
    accept_log_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      case_label = $sformatf("disjoint pairs of every port, round %0d", round);
      set = (round + 1) % 2;
      for (int p = 0; p < PORTS; p++) begin
        accept_log[p].delete();
        push(p, on_time(lookup(d, warm_page[set][p] + {36'd0, 4'(round), 8'h00}, 8'(1 << F_EXPECT_HIT))));
      end
      wait_quiet(2000, "disjoint pairs");

      for (int p = 1; p < PORTS; p++)
        if (accept_log[p].size() != 1 || accept_log[p][0] != accept_log[0][0])
          fail($sformatf("disjoint pairs: port %0d was not accepted in the cycle of port 0's pair", p));
    end
    accept_log_on = 1'b0;
    case_label = "";
  endtask

  // Port L's leaders V and V+1 are accepted in consecutive cycles, so the
  // lookahead pair for V+distance is a candidate in one cycle only, before
  // the one for V+1+distance replaces it. Port P's demand pair is accepted
  // with V+1 and is a candidate in that cycle on other slices, so the
  // lookahead pair must still be granted and its pixel page walked. V's
  // acceptance is swept over the priority rotation until V+1 follows it
  // directly, for every ordered pair of ports.
  //
  // With shared_header, V, V+1 and V+distance lie on one header page, so
  // V+1 and the lookahead pair follow the header tag that V sets and need
  // only their pixel slots. Otherwise every page has a header page of its
  // own in the slice of its pixel page, and the lookahead pair's one slot is
  // kept apart from the slots of both demand pairs.
  task automatic case_lookahead_beside_demand(int dl, int dp, bit shared_header);
    localparam int DISTANCE = 4;
    logic [47:0] lead;
    logic [47:0] other;
    logic [35:0] ahead;
    logic [35:0] first_missing;
    string       missing_pair;
    int          lead_page;
    int          other_page;
    int          ahead_slices [2];
    int          busy_slices  [4];
    int          offset;
    int          tries;
    int          formed;
    int          missing;
    longint      c;
    logic [26:0] low;
    bit          apart;
    bit          done;

    // With ratio 0 and equal low base bits, each page and its header page share a slice
    low = 27'(rand64());
    configure(0, dl, pixel_base(dl, low), header_base(dl, shared_header ? 27'(rand64()) : low),
              shared_header ? 4 : 0, DISTANCE, 1'b1);
    low = 27'(rand64());
    configure(0, dp, pixel_base(dp, low), header_base(dp, low), 0, 0, 1'b1);
    wait_quiet(2000, "lookahead beside demand setup");
    settle_walks(3000);

    // port (cycle + offset) % 4 has top priority, once a formed try shows it
    offset = -1;
    tries = 0;
    formed = 0;
    missing = 0;
    lead_page = 0;
    other_page = 0;
    accept_log_on = 1'b1;
    for (int l = 0; l < PORTS; l++)
      for (int p = 0; p < PORTS; p++) begin
        if (p == l) continue;
        done = 1'b0;
        for (int k = 0; k < 4 && !done; k++) begin
          case_label = $sformatf("lookahead of port %0d beside demand of port %0d, %s header, try %0d",
                                 l, p, shared_header ? "shared" : "separate", k);

          // V, V+1 and V+distance in a fresh 32-page block each try
          do begin
            if (lead_page >= 4000 || other_page >= 4000) begin
              fail("lookahead beside demand: no more pages");
              $finish;
            end
            lead = {24'd0, 12'(lead_page), 12'd0};
            lead_page++;
            ahead = pixel_vpn_of(dl, lead + {32'd0, 4'(DISTANCE), 12'd0});
            ahead_slices[0] = slice_of(ahead);
            ahead_slices[1] = slice_of(header_vpn_of(dl, lead + {32'd0, 4'(DISTANCE), 12'd0}));
            busy_slices[0] = slice_of(pixel_vpn_of(dl, lead));
            busy_slices[1] = slice_of(header_vpn_of(dl, lead));
            busy_slices[2] = slice_of(pixel_vpn_of(dl, lead + 48'h1000));
            busy_slices[3] = slice_of(header_vpn_of(dl, lead + 48'h1000));
            apart = !shared_header || (lead_page - 1) % 16 < 16 - DISTANCE - 1;
            for (int i = 0; i < 4; i++) begin
              if (busy_slices[i] == ahead_slices[0]) apart = 1'b0;
              if (!shared_header && busy_slices[i] == ahead_slices[1]) apart = 1'b0;
            end
          end while (!apart);
          lead_page = (lead_page + 31) / 32 * 32;
          if (shared_header) ahead_slices[1] = ahead_slices[0];
          do begin
            if (other_page >= 4000) begin
              fail("lookahead beside demand: no more pages");
              $finish;
            end
            other = {24'd0, 12'(other_page), 12'd0};
            other_page++;
            apart = 1'b1;
            for (int i = 0; i < 2; i++)
              if (slice_of(pixel_vpn_of(dp, other)) == ahead_slices[i] ||
                  slice_of(header_vpn_of(dp, other)) == ahead_slices[i])
                apart = 1'b0;
          end while (!apart);

          // V in cycle c, V+1 and port P's pair in c+1
          @(posedge clk_core);
          #0.2;
          while ((offset >= 0) ? ((core_cycle + 3 + offset) % 4 != l) : ((core_cycle + 1) % 4 != k)) begin
            @(posedge clk_core);
            #0.2;
          end
          accept_log[l].delete();
          accept_log[p].delete();
          push(l, lookup(dl, lead, 8'd0));
          push(l, lookup(dl, lead + 48'h1000, 8'd0));
          @(posedge clk_core);
          #0.2;
          push(p, lookup(dp, other, 8'd0));
          wait_sent(l, 200, "lookahead beside demand");
          wait_sent(p, 200, "lookahead beside demand");
          c = accept_log[l][0];
          tries++;
          if (accept_log[l][1] == c + 1 && accept_log[p][0] == c + 1) begin
            formed++;
            done = 1'b1;
            if (offset < 0) offset = int'(((longint'(l) - (c + 2)) % 4 + 4) % 4);
          end

          wait_quiet(3000, "lookahead beside demand");
          settle_walks(3000);
          if (!lookahead_seen.exists(page_key(1'b0, ahead))) begin
            if (missing == 0) begin
              first_missing = ahead;
              missing_pair = case_label;
            end
            missing++;
          end
        end
      end
    accept_log_on = 1'b0;
    case_label = "";
    $display("CASE lookahead_beside_demand %s header tries %0d formed %0d missing %0d",
             shared_header ? "shared" : "separate", tries, formed, missing);
    if (missing > 0)
      fail($sformatf("lookahead beside demand: %0d of %0d lookahead pairs were not granted beside a demand pair on other slices, first pixel page %h [%s]",
                     missing, tries, first_missing, missing_pair));
    if (formed != PORTS * (PORTS - 1))
      fail($sformatf("lookahead beside demand: V+1 followed V directly for %0d of %0d port pairs",
                     formed, PORTS * (PORTS - 1)));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    real    pairs;
    int     ratio;
    int     distance;
    ratio = rand_range(3, 5);
    distance = rand_range(5, 8);
    mmu_latency(6, 20);
    for (int p = 0; p < PORTS; p++)
      configure(p, p, pixel_base(p, 27'(rand64())), header_base(p, 27'(rand64())), ratio, distance, 1'b1);
    wait_quiet(2000, "workload setup");
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_STREAM;
      gen_prob[p] = 256;
      gen_desc[p] = p;
      gen_offset[p] = {12'd0, 20'(rand64()), 16'd0};
      gen_stride[p] = 48'd256;
    end
    cycles(600);
    start_cycle = core_cycle;
    start_count = lookups_done;
    cycles(3000);
    pairs = real'(lookups_done - start_count) / real'(core_cycle - start_cycle);
    check_idle("workload");
    if (hit_pairs < 2000) fail($sformatf("only %0d hit pairs measured", hit_pairs));
    $display("FIGURE pairs_per_cycle %0.3f", pairs);
    $display("FIGURE hit_pair_latency_max %0d", hit_latency_max);
  endtask

  task automatic test_one_slice();
    int          slice;
    int          step;
    int          p;
    int          k;
    longint      fills_before;
    slice = rand_below(SLICES);
    mmu_latency(10, 30);
    for (int q = 0; q < PORTS; q++)
      configure(q, q, pixel_base(q, 27'(rand64()) & 27'h7FF_FE00),
                header_base(q, 27'(rand64()) & 27'h7FF_FC00), 0, (q == 3) ? 8 : 0, 1'b1);
    wait_quiet(2000, "one_slice setup");

    // warm sixteen pages a port, each in its own set
    for (int q = 0; q < PORTS; q++) begin
      page_list[q].delete();
      for (int i = 0; i < 16; i++) begin
        page_list[q].push_back(page_offset(q, stripe_page(q, 16 * q + i, slice, 0)));
        push(q, lookup(q, page_list[q][i], 8'd0));
      end
    end
    wait_quiet(5000, "one_slice warm-up");
    settle_walks(5000);
    cycles(SETTLE_CYCLES);

    // every port streams its pages into the slice while misses fill it
    fills_before = mmu_fills;
    for (int q = 0; q < PORTS; q++) begin
      gen_mode[q] = GEN_LIST;
      gen_desc[q] = q;
      gen_prob[q] = 256;
    end
    step = 1;
    repeat (60) begin
      cycles(rand_range(20, 45));
      p = rand_below(PORTS);
      k = 16 * p + rand_below(16);
      push(p, lookup(p, page_offset(p, stripe_page(p, k, slice, step)), 8'd0));
      step = (step + 2) % 512;
    end
    check_idle("one_slice");
    if (hit_pairs < 600) fail($sformatf("only %0d hit pairs measured", hit_pairs));
    if (mmu_fills - fills_before < 40) fail("too few fills during the stream");

    case_back_to_back_hits(slice);
    check_idle("one_slice back-to-back hits");

    case_followers_under_load(slice);
    check_idle("one_slice followers under load");

    generators_off();
    mmu_latency(6, 16);
    fault_completions(11);
    check_idle("one_slice fault completions");

    case_header_fault_on_bus();
    check_idle("one_slice header fault on the bus");
  endtask

  task automatic test_backpressure();
    mmu_latency(8, 40);
    setup_surfaces(PORTS, 1, 3, 4);
    window_traffic(200, 96);
    gen_window[1] = 32;
    gen_window[2] = 200;
    gen_window[3] = 24;
    gen_prob[3] = 256;
    ready_prob[0] = 128;
    burst_every[1] = 50;
    ready_prob[2] = 220;
    burst_every[2] = 200;
    cycles(3000);
    check_idle("backpressure");
    if (port_hits[3] < 400) fail($sformatf("only %0d hit pairs measured on the ready port", port_hits[3]));

    // every port stalls while its completions and hits meet in the buffer
    mmu_latency(16, 48);
    window_traffic(240, 48);
    for (int p = 0; p < PORTS; p++) begin
      ready_prob[p] = 96 + 40 * p;
      burst_every[p] = 40 + 20 * p;
    end
    cycles(1500);
    check_idle("backpressure on every port");
  endtask

  task automatic test_slow_walks();
    int slice;
    slice = rand_below(SLICES);

    // pair-tracking entries run out in one home slice
    mmu_latency(60, 160);
    setup_surfaces(PORTS, 2, 2, 1);
    for (int p = 0; p < PORTS; p++) begin
      page_list[p].delete();
      for (int i = 0; i < 40; i++)
        page_list[p].push_back(page_offset(p, stripe_page(p, rand_below(64), slice, rand_below(8))));
      gen_mode[p] = GEN_LIST;
      gen_desc[p] = p;
      gen_prob[p] = 256;
    end
    cycles(1500);
    check_idle("slow_walks pair tracking");

    // miss table full: every header page in one slice
    mmu_latency(80, 140);
    case_header_miss_table_full(slice, 0);
    check_idle("slow_walks miss table");
    case_header_miss_table_full(slice, (slice % 2 == 1) ? 7 : 9);
    check_idle("slow_walks miss table with lookahead");

    mmu_latency(4, 20);
    same_vpn_pages();
    header_fill_on_pixel_vpn();
    last_miss_entry(slice);
    merged_tags();
    merged_entries();
    merge_every_entry();
    lookahead_cap();
    lookahead_after_demand(10);
    lookahead_cap_in_a_row();
    check_idle("slow_walks merges");
  endtask

  task automatic test_walk_reset();
    logic [47:0] offset;
    mmu_latency(30, 90);
    garbage_on = 1'b1;
    setup_surfaces(PORTS, 1, 3, 3);
    window_traffic(180, 200);
    cycles(300);
    for (int i = 0; i < 6; i++) begin
      cycles(rand_range(150, 400));
      shift_walk_phase(rand_real(0.05, 0.55));
      if (i % 2 == 0) begin
        fork
          repeat (20) begin
            push(rand_below(PORTS), status(SLICES, 8'd0, 64'd0));
            cycles(2);
          end
        join_none
        min_reset(1'b0, 1'b1);
      end else begin
        fork
          begin
            cycles(14);
            push(rand_below(PORTS), status(SLICES, 8'(1 << F_LINK_DOWN), 64'd0));
          end
        join_none
        pulse_reset(1'b0, 1'b1, rand_range(60, 90), WALK_RESET_MIN, rand_real(0.0, 1.0));
      end
    end
    check_idle("walk_reset traffic");

    // translations survive a walk reset
    offset = {12'd0, 12'hABC, 24'd0};
    push(0, lookup(0, offset, 8'(1 << F_EXPECT_MISS)));
    wait_quiet(3000, "walk_reset probe");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);
    fork
      begin
        cycles(3);
        push(3, lookup(0, offset, 8'(1 << F_EXPECT_HIT)));
      end
    join_none
    min_reset(1'b0, 1'b1);
    push(1, lookup(0, offset, 8'(1 << F_EXPECT_HIT)));
    wait_link(2000);
    push(2, lookup(0, offset + 48'h10_0000, 8'(1 << F_EXPECT_MISS)));
    check_idle("walk_reset probe");
    garbage_on = 1'b0;

    resend_order(10);
    check_idle("walk_reset resend order");

    resend_order_alone(11);
    check_idle("walk_reset resend order alone");
  endtask

  // First accesses on every port, pushed during the core reset or just after
  // its release, so that each port is accepted on the first edge allowed
  task automatic first_accesses();
    push(0, lookup(0, 48'h1000, 8'd0));
    push(1, status(SLICES, 8'd0, 64'd0));
    push(2, write(2, 0, base_value(desc_pixel[2])));
    push(3, lookup(3, 48'h2000, 8'd0));
    first_cycle_due += PORTS;
  endtask

  function automatic void check_first_cycle(string what);
    if (first_cycle_accepts != first_cycle_due)
      fail($sformatf("%s: %0d requests accepted on edge %0d after rst_core_n release, expected %0d",
                     what, first_cycle_accepts, READY_EDGE + 1, first_cycle_due));
    first_cycle_accepts = first_cycle_due;
  endfunction

  task automatic after_core_reset(logic [47:0] probe, int surfaces);
    wait_quiet(2000, "first accesses after reset");
    check_first_cycle("core reset");
    wait_link(2000);
    for (int d = 0; d < surfaces; d++)
      configure(d % PORTS, d, desc_pixel[d], desc_header[d], int'(desc_ratio[d]), 0, 1'b1);
    wait_quiet(2000, "descriptors after reset");
    push(1, lookup(0, probe, 8'(1 << F_EXPECT_MISS)));
    wait_quiet(3000, "miss after reset");
    cycles(SETTLE_CYCLES);
    push(2, lookup(0, probe, 8'(1 << F_EXPECT_HIT)));
    wait_quiet(2000, "hit after reset");
    for (int d = 0; d < surfaces; d++)
      configure(d % PORTS, d, desc_pixel[d], desc_header[d], int'(desc_ratio[d]), 3, 1'b1);
    wait_quiet(2000, "lookahead after reset");
  endtask

  task automatic test_core_reset();
    logic [47:0] probe;
    real         t;
    mmu_latency(10, 40);
    setup_surfaces(PORTS, 1, 3, 3);
    for (int phase = 0; phase < 8; phase++) begin
      probe = {12'd0, 12'(phase + 1), 24'd0};
      push(0, lookup(0, probe, 8'd0));
      wait_quiet(3000, "probe before reset");
      window_traffic(200, 128);
      cycles(rand_range(200, 400));
      case (phase)
        0: begin
          min_reset(1'b1, 1'b0);
          first_accesses();
        end
        1: begin
          min_reset(1'b0, 1'b1);
          for (int p = 0; p < PORTS; p++) push(p, lookup(p, probe + {36'(p), 12'd0}, 8'd0));
        end
        2: begin
          min_reset(1'b1, 1'b1);
          first_accesses();
        end
        3: begin
          t = off_edge($realtime);
          wait_until(t);
          set_core_reset(1'b0);
          first_accesses();
          cycles(3);
          wait_until(off_edge($realtime + 0.2));
          walk_release_at = release_time($realtime, CORE_RESET_MIN, WALK_RESET_MIN, 0.3);
          set_walk_reset(1'b0);
          wait_until(release_time(t, CORE_RESET_MIN, WALK_RESET_MIN, 0.4));
          set_core_reset(1'b1);
          wait_until(walk_release_at);
          set_walk_reset(1'b1);
        end
        4: begin
          t = off_edge($realtime);
          wait_until(t);
          walk_release_at = release_time(t, CORE_RESET_MIN + 6, WALK_RESET_MIN + 4, 0.2);
          set_walk_reset(1'b0);
          cycles(5);
          t = off_edge($realtime + 0.2);
          wait_until(t);
          set_core_reset(1'b0);
          first_accesses();
          wait_until(walk_release_at);
          set_walk_reset(1'b1);
          wait_until(release_time(t, CORE_RESET_MIN, WALK_RESET_MIN, 0.5));
          set_core_reset(1'b1);
        end
        5: begin
          pulse_reset(1'b1, 1'b0, 40, WALK_RESET_MIN, rand_real(0.03, 0.8));
          first_accesses();
        end
        6: begin
          pulse_reset(1'b1, 1'b1, 30, 30, rand_real(0.03, 0.8));
          first_accesses();
        end
        default: begin
          pulse_reset(1'b0, 1'b1, 50, 40, rand_real(0.03, 0.8));
          for (int p = 0; p < PORTS; p++) push(p, lookup(p, probe + {36'(p + 5), 12'd0}, 8'd0));
        end
      endcase
      generators_off();
      if (phase == 1 || phase == 7) wait_quiet(6000, "traffic across the walk reset");
      else after_core_reset(probe, PORTS);
    end
    check_idle("core_reset");
  endtask

  task automatic test_reset_sweep();
    int          kind;
    int          crossing;
    int          step;
    real         anchor;
    real         offset;
    logic [47:0] page;
    mmu_latency(2, 2);
    mmu_in_order = 1'b1;
    mmu_init_credits = 8;
    restart_link(8);
    configure(0, 0, pixel_base(0, 27'(rand64())), header_base(0, 27'(rand64())), 1, 0, 1'b1);
    wait_quiet(2000, "sweep setup");
    // Every reset kind falls once in each core cycle of a walk's way out
    // (acceptance to the request at the walk port, its credit and fill) and
    // of a fill's way in, so it also falls in every walk cycle of both.
    for (int i = 0; i < 3 * (SWEEP_REQUEST_CYCLES + SWEEP_FILL_CYCLES); i++) begin
      kind = i % 3;
      crossing = (i / 3 < SWEEP_REQUEST_CYCLES) ? 0 : 1;
      step = (crossing == 0) ? i / 3 : i / 3 - SWEEP_REQUEST_CYCLES;
      page = {12'd0, 12'(i + 1), 24'd0};
      shift_walk_phase(rand_real(0.05, 0.55));
      push(i % PORTS, lookup(0, page, 8'd0));
      if (crossing == 0) begin
        wait_sent(i % PORTS, 2000, "sweep lookup");
        anchor = next_edge(last_accept[i % PORTS], core_origin, core_period);
      end else begin
        @(fill_sent);
        anchor = $realtime;
      end
      offset = real'(step) * core_period + rand_real(0.03, core_period - 0.03);
      wait_until(anchor + offset);
      pulse_reset(kind != 1, kind != 0, CORE_RESET_MIN, WALK_RESET_MIN,
                  0.03 + real'(i % 7) * (core_period - 0.06) / 6.0);
      if (kind != 1) begin
        first_accesses();
        wait_quiet(2000, "first accesses after sweep reset");
        check_first_cycle("sweep reset");
        wait_link(2000);
        configure(0, 0, desc_pixel[0], desc_header[0], 1, 0, 1'b1);
        wait_quiet(2000, "descriptors after sweep reset");
        push(1, lookup(0, page + 48'h40_0000, 8'(1 << F_EXPECT_MISS)));
        wait_quiet(2000, "miss after sweep reset");
        cycles(SETTLE_CYCLES);
        push(2, lookup(0, page + 48'h40_0000, 8'(1 << F_EXPECT_HIT)));
      end else begin
        push((i + 1) % PORTS, status(SLICES, 8'd0, 64'd0));
        wait_quiet(3000, "lookup across the sweep reset");
        wait_link(2000);
        settle_walks(2000);
        cycles(SETTLE_CYCLES);
        push(3, lookup(0, page, 8'(1 << F_EXPECT_HIT)));
      end
      wait_quiet(2000, "hit after sweep reset");
    end
    check_idle("reset_sweep");
  endtask

  // Whether lookups of two surfaces at one offset, with their lookahead
  // pairs, load pages into one TLB set, where a fill of one surface can
  // evict the other.
  function automatic bit probes_share_set(int a, int b, logic [47:0] offset);
    logic [47:0] offsets_a [2];
    logic [47:0] offsets_b [2];
    logic [35:0] pixel_a;
    logic [35:0] pixel_b;
    logic [35:0] header_a;
    logic [35:0] header_b;
    offsets_a = '{offset, offset + {32'd0, desc_dist[a], 12'd0}};
    offsets_b = '{offset, offset + {32'd0, desc_dist[b], 12'd0}};
    for (int i = 0; i < 2 + loop_pad; i++)
      for (int j = 0; j < 2 + loop_pad; j++) begin
        pixel_a = pixel_vpn_of(a, offsets_a[i]);
        pixel_b = pixel_vpn_of(b, offsets_b[j]);
        header_a = header_vpn_of(a, offsets_a[i]);
        header_b = header_vpn_of(b, offsets_b[j]);
        if (pixel_a[8:0] == pixel_b[8:0] || header_a[9:0] == header_b[9:0]) return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic test_invalidate();
    int          d;
    int          p;
    bit          one;
    logic [47:0] page;
    mmu_latency(20, 80);
    for (int s = 0; s < 8; s++)
      configure(s % PORTS, s, pixel_base(s, 27'(rand64())), header_base(s, 27'(rand64())),
                (s < 4) ? 2 : 4, 2, 1'b1);
    wait_quiet(2000, "invalidate setup");
    window_traffic(200, 128);
    for (int q = 0; q < PORTS; q++) gen_desc2[q] = q + 4;
    cycles(300);

    // invalidations with remaps under traffic
    for (int i = 0; i < 12; i++) begin
      cycles(rand_range(60, 200));
      one = chance(180);
      d = rand_below(8);
      if (one) remap_region(d);
      else for (int g = 0; g < 8; g++) remap_region(g);
      p = rand_below(PORTS);
      push(p, invalidate(one, d));
      if (chance(64)) begin
        remap_region((d + 1) % 8);
        push((p + 1) % PORTS, invalidate(1'b1, (d + 1) % 8));
      end
    end
    check_idle("invalidate traffic");

    // a header lookup in flight meets the invalidation
    configure(0, 4, desc_pixel[4], desc_header[4], 4, 0, 1'b1);
    wait_quiet(2000, "header case setup");
    mmu_latency(40, 60);
    for (int i = 0; i < 8; i++) begin
      page = {8'd0, 20'(i + 1), 4'd0, 16'd0};
      push(0, lookup(4, page, 8'd0));
      wait_sent(0, 2000, "header case lookup");
      cycles(i);
      remap_region(4);
      push(1, invalidate(1'b1, 4));
      push(0, lookup(4, page + 48'h1000, 8'd0));
      push(2, lookup(4, page + 48'h2000, 8'd0));
      wait_port(1, 2000, "header case invalidation");
      push(0, lookup(4, page + 48'h3000, 8'd0));
      push(3, lookup(4, page + 48'h4000, 8'd0));
      push(2, lookup(4, page, 8'd0));
      wait_quiet(3000, "header case");
    end

    // by surface leaves other surfaces, all clears everything
    mmu_latency(8, 24);
    page = {12'd0, 12'h5A5, 24'd0};
    while (probes_share_set(0, 1, page)) begin
      configure(0, 1, pixel_base(1, 27'(rand64())), header_base(1, 27'(rand64())),
                int'(desc_ratio[1]), int'(desc_dist[1]), 1'b1);
      wait_quiet(2000, "invalidate probe setup");
    end
    push(0, lookup(0, page, 8'd0));
    push(1, lookup(1, page, 8'd0));
    wait_quiet(2000, "invalidate probes");
    settle_walks(2000);
    cycles(SETTLE_CYCLES);
    push(2, invalidate(1'b1, 0));
    wait_quiet(2000, "invalidate one");
    cycles(SETTLE_CYCLES);
    push(3, lookup(1, page, 8'(1 << F_EXPECT_HIT)));
    push(0, lookup(0, page, 8'(1 << F_EXPECT_MISS)));
    wait_quiet(2000, "after invalidate one");
    settle_walks(2000);
    cycles(SETTLE_CYCLES);
    push(1, invalidate(1'b0, 0));
    wait_quiet(2000, "invalidate all");
    push(2, lookup(1, page, 8'(1 << F_EXPECT_MISS)));
    push(3, lookup(0, page, 8'(1 << F_EXPECT_MISS)));
    check_idle("invalidate");

    // protocol cases with walks held by the MMU
    mmu_latency(2, 4);
    case_stale_fill();
    case_stale_window();
    case_stale_entry();
    case_fill_write();
    case_held_capture();
    case_stale_fill_last_on_bus();
    case_header_hold_invalidation();
    check_idle("invalidate cases");

    tlb_sweep();
    surface_sweep();
    check_idle("invalidate sweep");

    // old hold data against fresh pair-tracking entries
    mmu_latency(12, 12);
    case_invalidation_merge();
    check_idle("invalidate merge");
  endtask

  task automatic test_fill_stall();
    int slice;
    int step;
    slice = rand_below(SLICES);
    mmu_latency(6, 16);
    for (int q = 0; q < PORTS; q++)
      configure(q, q, pixel_base(q, 27'(rand64()) & 27'h7FF_FE00),
                header_base(q, 27'(rand64()) & 27'h7FF_FC00), 0, 0, 1'b1);
    wait_quiet(2000, "fill_stall setup");
    for (int q = 0; q < 3; q++) begin
      page_list[q].delete();
      for (int i = 0; i < 16; i++) begin
        page_list[q].push_back(page_offset(q, stripe_page(q, 16 * q + i, slice, 0)));
        push(q, lookup(q, page_list[q][i], 8'd0));
      end
    end
    wait_quiet(5000, "fill_stall warm-up");
    settle_walks(5000);
    cycles(SETTLE_CYCLES);

    for (int q = 0; q < 3; q++) begin
      gen_mode[q] = GEN_LIST;
      gen_desc[q] = q;
      gen_prob[q] = 256;
    end
    deadline_cycles = 1500;
    step = 1;
    for (int i = 0; i < 24; i++) begin
      push(3, lookup(3, page_offset(3, stripe_page(3, 48 + (i % 16), slice, step)), 8'(1 << F_DEADLINE)));
      step = step + 2;
      cycles(20);
    end
    wait_port(3, 6000, "misses under continuous hits");
    check_idle("fill_stall");

    case_fills_and_replays_under_hits(slice);
    check_idle("fill_stall replays");

    lookahead_after_missing_leader();
    check_idle("fill_stall lookahead after a missing leader");
  endtask

  task automatic test_fast_walks();
    mmu_latency(0, 0);
    mmu_in_order = 1'b1;
    setup_surfaces(PORTS, 1, 3, 4);
    window_traffic(256, 4096);
    cycles(1500);
    check_idle("fast_walks");

    restart_link(1);
    window_traffic(256, 4096);
    cycles(500);
    check_idle("fast_walks one credit");

    mmu_in_order = 1'b0;
    mmu_latency(0, 5);
    restart_link(MAX_CREDITS);
    window_traffic(256, 2048);
    cycles(800);
    check_idle("fast_walks any order");

    case_fill_burst();
    check_idle("fast_walks fill burst");
  endtask

  // a fresh pair whose two halves miss in different slices
  function automatic logic [47:0] split_offset(int d, int region_page);
    logic [47:0] offset;
    for (int i = 0; i < 64; i++) begin
      offset = {12'd0, 12'(region_page), 12'(i), 12'd0};
      if (slice_of(pixel_vpn_of(d, offset)) != slice_of(header_vpn_of(d, offset))) return offset;
    end
    return offset;
  endfunction

  task automatic test_config();
    logic [47:0] offset;
    logic [35:0] base;
    int          d;
    int          a;
    int          b;
    logic [63:0] top;

    // idle status and descriptors cleared by reset
    for (int s = 0; s < 16; s++) push(s % PORTS, status(s, 8'(1 << F_IDLE), 64'd0));
    for (int q = 0; q < 16; q++) push(q % PORTS, lookup(q, {8'd0, 40'(rand64())}, 8'd0));
    wait_quiet(2000, "config idle");

    // every descriptor and field
    for (int q = 0; q < 16; q++)
      configure(rand_below(PORTS), q, 36'(rand64()), 36'(rand64()), rand_below(16), rand_below(16),
                (q % 5) != 4);
    wait_quiet(3000, "config descriptors");
    for (int i = 0; i < 240; i++) begin
      push(i % PORTS, lookup(rand_below(16), {8'd0, 40'(rand64())}, 8'd0));
      if (i % 16 == 15) cycles(rand_range(0, 40));
    end
    wait_quiet(20000, "config lookups");

    // a write and a lookup meet in one cycle
    for (int i = 0; i < 6; i++) begin
      d = rand_below(16);
      wait_quiet(2000, "write race");
      cycles(3);
      push(i % PORTS, write(d, i % 3, (i % 3 == 2) ? control_value(rand_below(16), 0, 1'b1)
                                                    : base_value(36'(rand64()))));
      push((i + 1) % PORTS, lookup(d, {8'd0, 40'(rand64())}, 8'd0));
      push((i + 2) % PORTS, status(rand_below(9), 8'd0, 64'd0));
      cycles(1);
      push((i + 2) % PORTS, lookup(d, {8'd0, 40'(rand64())}, 8'd0));
      push((i + 3) % PORTS, lookup(d, {8'd0, 40'(rand64())}, 8'd0));
    end
    wait_quiet(5000, "write race lookups");

    // two writes to one field in one cycle
    for (int i = 0; i < 4; i++) begin
      d = rand_below(16);
      wait_quiet(2000, "write pair");
      cycles(3);
      for (int p = 0; p < PORTS; p++) push(p, write(d, i % 2, base_value(36'(rand64()))));
      cycles(1);
      push(i % PORTS, lookup(d, {8'd0, 40'(rand64())}, 8'd0));
    end
    wait_quiet(5000, "write pair lookups");

    // a write clears the hold registers
    for (int i = 0; i < 6; i++) begin
      d = 8 + i;
      configure(i % PORTS, d, 36'(rand64()), 36'(rand64()), rand_below(6), 0, 1'b1);
      wait_quiet(2000, "hold setup");
      offset = {8'd0, 40'(rand64())};
      push(i % PORTS, lookup(d, offset, 8'd0));
      push(i % PORTS, lookup(d, offset + 48'h100, 8'd0));
      wait_quiet(3000, "hold lookups");
      if (i % 3 == 0) push(i % PORTS, write(d, 0, base_value(36'(rand64()))));
      if (i % 3 == 1) push(i % PORTS, write(d, 1, base_value(36'(rand64()))));
      if (i % 3 == 2) push(i % PORTS, write(d, 2, control_value(int'(desc_ratio[d]) + 3, 0, 1'b1)));
      push(i % PORTS, lookup(d, offset + 48'h200, 8'd0));
      push((i + 1) % PORTS, lookup(d, offset, 8'd0));
      wait_quiet(3000, "hold after write");
    end

    // valid bit off and on
    d = 5;
    configure(0, d, pixel_base(d, 27'(rand64())), header_base(d, 27'(rand64())), 2, 0, 1'b0);
    push(1, lookup(d, 48'h3000, 8'd0));
    wait_quiet(2000, "invalid descriptor");
    push(2, write(d, 2, control_value(2, 0, 1'b1)));
    push(3, lookup(d, 48'h3000, 8'd0));
    wait_quiet(3000, "valid again");

    // lookahead walks follow the distance
    d = 6;
    configure(0, d, pixel_base(d, 27'(rand64())), header_base(d, 27'(rand64())), 3, 5, 1'b1);
    wait_quiet(2000, "lookahead setup");
    settle_walks(3000);
    offset = 48'h7_0000;
    push(1, lookup(d, offset, 8'd0));
    wait_quiet(3000, "lookahead lookup");
    settle_walks(3000);
    if (!lookahead_seen.exists(page_key(1'b0, pixel_vpn_of(d, offset + 48'h5000))))
      fail("no lookahead walk for the pixel page five pages ahead");

    // every port has its own lookahead generator
    for (int p = 0; p < PORTS; p++) begin
      offset = {12'd0, 12'(p + 1), 24'h07_0000};
      push(p, lookup(d, offset, 8'd0));
      wait_quiet(3000, "lookahead lookup");
      settle_walks(3000);
      if (!lookahead_seen.exists(page_key(1'b0, pixel_vpn_of(d, offset + 48'h5000))))
        fail($sformatf("no lookahead walk from port %0d for the pixel page five pages ahead", p));
    end

    // acceptance of followers, grants beside other candidates
    warm_pair_pages(9);
    case_follower_streams(9);
    case_disjoint_pairs(9);
    case_lookahead_beside_demand(10, 11, 1'b0);

    // entries in use while one pair waits on two slow walks
    check_idle("config before status");
    d = 7;
    configure(0, d, pixel_base(d, 27'(rand64())), header_base(d, 27'(rand64())), 1, 0, 1'b1);
    wait_quiet(2000, "status setup");
    mmu_latency(500, 500);
    offset = split_offset(d, 1);
    a = slice_of(pixel_vpn_of(d, offset));
    b = slice_of(header_vpn_of(d, offset));
    push(0, lookup(d, offset, 8'd0));
    cycles(100);
    for (int s = 0; s < SLICES; s++)
      push(s % PORTS, status(s, 8'(1 << F_EXACT), (s == a) ? 64'h042 : (s == b) ? 64'h040 : 64'h000));
    top = {53'd0, 5'd2, 1'b1, 5'(mmu_init_credits)};
    push(1, status(SLICES, 8'(1 << F_EXACT), top));
    wait_quiet(3000, "status with walks in flight");

    // walks waiting for credits
    mmu_latency(8, 16);
    mmu_init_credits = 5;
    mmu_credit_delay = 400;
    min_reset(1'b0, 1'b1);
    wait_link_only(2000);
    mmu_credit_delay = 0;
    cycles(20);
    offset = split_offset(d, 2);
    a = slice_of(pixel_vpn_of(d, offset));
    b = slice_of(header_vpn_of(d, offset));
    push(0, lookup(d, offset, 8'd0));
    cycles(60);
    for (int s = 0; s < SLICES; s++)
      push(s % PORTS, status(s, 8'(1 << F_EXACT), (s == a) ? 64'h842 : (s == b) ? 64'h840 : 64'h000));
    push(2, status(SLICES, 8'(1 << F_EXACT), 64'h020));
    wait_quiet(3000, "status with walks waiting");
    check_idle("config before walk order");
    walk_order(d);
    check_idle("config");
    walk_rotation(14, 15);
    check_idle("config walk rotation");

    // a pair right behind its header leader on the same header page
    case_lookahead_beside_demand(10, 11, 1'b1);
    check_idle("config lookahead beside demand");
  endtask

  // a core reset, alone or with the walk reset, under running generators
  task automatic reset_in_traffic(bit walk, int surfaces);
    min_reset(1'b1, walk);
    first_accesses();
    cycles(2 * READY_EDGE);
    check_first_cycle(walk ? "both resets in traffic" : "core reset in traffic");
    for (int d = 0; d < surfaces; d++)
      configure(d % PORTS, d, desc_pixel[d], desc_header[d], int'(desc_ratio[d]), int'(desc_dist[d]), 1'b1);
  endtask

  task automatic test_mixed();
    mixed_remap = 1'b1;
    mmu_latency(4, 60);
    mmu_take_prob = 200;
    mmu_credit_prob = 180;
    for (int s = 0; s < 8; s++)
      configure(s % PORTS, s, pixel_base(s, 27'(rand64())), header_base(s, 27'(rand64())),
                rand_range(0, 4), rand_range(0, 6), 1'b1);
    wait_quiet(2000, "mixed setup");
    window_traffic(200, 160);
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_MIXED;
      gen_desc2[p] = p + 4;
    end
    ready_prob[0] = 180;
    burst_every[2] = 300;

    // each reset at its minimum length from whatever state the traffic left
    cycles(900);
    shift_walk_phase(rand_real(0.05, 0.55));
    min_reset(1'b0, 1'b1);
    cycles(700);
    shift_walk_phase(rand_real(0.05, 0.55));
    reset_in_traffic(1'b0, 8);
    cycles(700);
    shift_walk_phase(rand_real(0.05, 0.55));
    reset_in_traffic(1'b1, 8);
    cycles(600);
    check_idle("mixed");
  endtask

  task automatic test_replay_pages();
    mmu_latency(6, 16);
    order_setup();
    case_write_behind_followers();
    check_idle("replay_pages behind followers");

    case_write_under_streams();
    check_idle("replay_pages under streams");

    for (int round = 0; round < 2; round++) begin
      case_replay_behind_write(1'b0);
      case_replay_behind_write(1'b1);
    end
    check_idle("replay_pages replays");
  endtask

  // Three ports stream pairs on loaded pages while port 3 writes or
  // invalidates descriptor 5, which no lookup uses. Every pair must be a hit
  // within HIT_LIMIT.
  task automatic test_hold_clear_latency();
    int writes;
    int invalidations;
    mmu_latency(6, 16);
    for (int q = 0; q < 3; q++)
      configure(q, q, pixel_base(q, 27'(rand64())), header_base(q, 27'(rand64())), 2, 0, 1'b1);
    configure(3, 5, pixel_base(5, 27'(rand64())), header_base(5, 27'(rand64())), 0, 0, 1'b1);
    wait_quiet(2000, "hold_clear_latency setup");
    for (int q = 0; q < 3; q++)
      for (int k = 0; k < 8; k++) push(q, lookup(q, {24'd0, 12'(k), 12'd0}, 8'd0));
    wait_quiet(3000, "hold_clear_latency warm-up");
    settle_walks(3000);
    cycles(SETTLE_CYCLES);

    case_reset_figures();
    case_label = "hits beside writes and invalidations of descriptor 5";
    for (int q = 0; q < 3; q++)
      for (int n = 0; n < 1200; n++)
        push(q, lookup(q, {24'd0, 12'((n / 16) % 8), 4'(n), 8'(rand64())},
                       8'((1 << F_EXPECT_HIT) | (1 << F_CASE))));
    writes = 0;
    invalidations = 0;
    while (script[0].size() > 0 || script[1].size() > 0 || script[2].size() > 0) begin
      cycles(rand_range(10, 30));
      if (chance(128)) begin
        case (rand_below(3))
          0: push(3, write(5, 0, base_value(pixel_base(5, 27'(rand64())))));
          1: push(3, write(5, 1, base_value(header_base(5, 27'(rand64())))));
          default: push(3, write(5, 2, control_value(0, 0, 1'b1)));
        endcase
        writes++;
      end else begin
        push(3, invalidate(1'b1, 5));
        invalidations++;
      end
      wait_sent(3, 200, "hold_clear_latency");
    end
    wait_quiet(3000, "hold_clear_latency");
    case_label = "";
    $display("CASE hold_clear_latency pairs %0d worst_latency %0d limit %0d writes %0d invalidations %0d",
             case_pairs, case_latency_max, HIT_LIMIT, writes, invalidations);
    check_idle("hold_clear_latency");
  endtask

  task automatic test_lookahead_starvation();
    int          slice;
    int          page;
    int          credits [3];
    logic [26:0] low;
    credits = '{4, 8, 16};
    slice = rand_below(SLICES);
    mmu_latency(6, 16);

    // With ratio 0 and equal base bits 5:0, both pages of a pair share a slice
    low = 27'(rand64());
    configure(0, 0, pixel_base(0, low), header_base(0, (27'(rand64()) & 27'h7FF_FFC0) | (low & 27'h3F)), 0, 0, 1'b1);
    low = 27'(rand64());
    configure(1, 1, pixel_base(1, low), header_base(1, (27'(rand64()) & 27'h7FF_FFC0) | (low & 27'h3F)), 0, 0, 1'b1);
    wait_quiet(2000, "lookahead_starvation setup");
    page = 0;
    miss_page = 0;
    foreach (credits[i]) begin
      case_starved_demand(credits[i], slice, page);
      check_idle("lookahead_starvation");
    end
    restart_link(MAX_CREDITS);
  endtask

  // ==========================================================================
  // Test dispatch
  // ==========================================================================

  // Each test runs in a process of its own, which Verilator builds as a
  // coroutine of its own. Inlined into this one block, the tests made a
  // single coroutine of 310,000 lines of C++ that took over 20 minutes to
  // compile, since a coroutine cannot be split across files.
  task automatic run_test(string name);
    case (name)
      "workload":             fork test_workload();             join
      "one_slice":            fork test_one_slice();            join
      "backpressure":         fork test_backpressure();         join
      "slow_walks":           fork test_slow_walks();           join
      "walk_reset":           fork test_walk_reset();           join
      "core_reset":           fork test_core_reset();           join
      "reset_sweep":          fork test_reset_sweep();          join
      "invalidate":           fork test_invalidate();           join
      "fill_stall":           fork test_fill_stall();           join
      "fast_walks":           fork test_fast_walks();           join
      "config":               fork test_config();               join
      "mixed":                fork test_mixed();                join
      "replay_pages":         fork test_replay_pages();         join
      "hold_clear_latency":   fork test_hold_clear_latency();   join
      "lookahead_starvation": fork test_lookahead_starvation(); join
      default:                fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    real period;
    int  order;
    real first_release;
    real later_release;
    test_name = "workload";
    seed = 1;
    period = 0.8888;
    void'($value$plusargs("test=%s", test_name));
    then_name = "";
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    trace = $test$plusargs("trace");
    core_period = period;
    walk_period = 1.25;
    rng_state = mix64(longint'(seed) ^ 64'h0123_4567_89AB_CDEF);
    table_salt = rand64();
    core_origin = 2.0;
    walk_origin = 2.0 + 0.3719 + rand_real(0.0, walk_period);
    walk_shift = 0.0;
    fault_rate = 0;
    for (int g = 0; g < REGIONS; g++) begin
      epoch[g] = 8'd0;
      acked_epoch[g] = 8'd0;
    end
    for (int d = 0; d < 16; d++) begin
      desc_pixel[d] = '0;
      desc_header[d] = '0;
      desc_ratio[d] = '0;
      desc_dist[d] = '0;
      desc_valid[d] = 1'b0;
      desc_history[d].delete();
    end
    for (int p = 0; p < PORTS; p++) begin
      free_tags[p].delete();
      for (int t = 0; t < TAGS; t++) begin
        free_tags[p].push_back((t * 7 + p) % TAGS);
        tag_busy[p][t] = 1'b0;
        tag_latency[p][t] = 0;
      end
      cur_busy[p] = 1'b0;
      cur_tag[p] = '0;
      cur_request[p] = '0;
      next_valid[p] = 1'b0;
      next_data[p] = '0;
      next_ready[p] = 1'b1;
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      rsp_ready[p] = 1'b1;
      hold_rsp[p] = 1'b0;
      hold_data[p] = '0;
      last_block[p] = -1000;
      last_accept[p] = 0.0;
      ready_early[p] = 1'b0;
      valid_early[p] = 1'b0;
      pin_ready[p] = 1'b0;
      pin_valid[p] = 1'b0;
      gen_mode[p] = GEN_OFF;
      gen_prob[p] = 0;
      gen_desc[p] = p;
      gen_desc2[p] = -1;
      gen_offset[p] = '0;
      gen_stride[p] = 48'd256;
      gen_window[p] = 1;
      list_last[p] = 0;
      ready_prob[p] = 256;
      burst_every[p] = 0;
      burst_left[p] = 0;
      port_hits[p] = 0;
      hold_known[p] = 1'b0;
      hold_pixel[p] = '0;
      hold_header[p] = '0;
      slot_cycle[p] = -10;
      slot_run[p] = 0;
      for (int t = 0; t < TAGS; t++) tag_run[p][t] = 0;
    end
    mixed_remap = 1'b0;
    case_pairs = 0;
    case_latency_max = 0;
    case_first_accept = -1;
    outstanding_on = 1'b0;
    outstanding_max = 0;
    walks_outstanding_max = 0;
    lookahead_header_walks = 0;
    last_fill_walk = -10;
    fill_run = 0;
    fill_run_max = 0;
    inval_ack_cycle = 0;
    run_pairs = 0;
    run_triples = 0;
    run_latency_max = 0;
    remapped_on = 1'b0;
    remapped_header = '0;
    remapped_checked = 0;
    remapped_gap_min = 0;
    lookups_done = 0;
    hit_pairs = 0;
    hit_latency_max = 0;
    resets_done = 0;
    deadline_cycles = 0;
    accept_log_on = 1'b0;
    last_config_time = -1.0;
    error_count = 0;
    core_cycle = 0;
    walk_cycle = 0;
    watchdog_cycles = 60000;
    core_reset_at_edge = 1'b0;
    walk_reset_at_edge = 1'b0;
    core_flushed = 1'b0;
    edges_since_fall = 0;
    release_armed = 1'b0;
    edges_since_release = 0;
    first_cycle_accepts = 0;
    first_cycle_due = 0;
    core_reset_walk_edges = 0;
    walk_reset_walk_edges = 0;
    both_high_walk_edges = 0;
    reset_check_pending = 1'b0;
    link_low_seen = 1'b1;
    reset_since_up = 1'b1;
    walk_reset_time = 0.0;
    walk_release_at = 0.0;
    link_fell_at = 0.0;
    core_rise_time = 0.0;
    core_fall_time = 0.0;
    core_checks = 1'b0;
    walk_checks = 1'b0;
    idle_window = 1'b0;
    garbage_on = 1'b0;
    mmu_link = 1'b0;
    link_sampled = 1'b0;
    order_check = 1'b0;
    case_label = "";
    owed_credits = 0;
    initial_owed = 0;
    initial_wait = 0;
    credit_balance = 0;
    pulse_on_wire = 1'b0;
    mmu_requests = 0;
    mmu_fills = 0;
    initial_credits_done = 1'b0;
    mmu_defaults();
    walk_crd_return = 1'b0;
    walk_fill_valid = 1'b0;
    walk_fill_data = '0;
    rst_core_n = 1'b0;
    rst_walk_n = 1'b0;
    bench_started = 1'b1;

    case (test_name)
      "workload":    watchdog_cycles = 20000;
      "reset_sweep": watchdog_cycles = 80000;
      "invalidate":  watchdog_cycles = 200000;
      "slow_walks":  watchdog_cycles = 100000;
      default:       watchdog_cycles = 60000;
    endcase
    if (then_name != "") watchdog_cycles += 60000;
    if (test_name == "config") fault_rate = 8192;
    if (test_name == "mixed" || test_name == "backpressure") fault_rate = 1024;

    // Power-on reset at the minimum length from the random start state, the
    // core, the walk side or both released first
    order = rand_below(3);
    first_release = release_time(0.0, CORE_RESET_MIN, WALK_RESET_MIN, rand_real(0.03, core_period - 0.03));
    later_release = (order == 2) ? first_release : off_edge(first_release + rand_real(0.0, 6.0 * walk_period));
    walk_release_at = (order == 0) ? later_release : first_release;
    cycles(3);
    core_checks = 1'b1;
    walk_cycles(3);
    walk_checks = 1'b1;
    wait_until(first_release);
    if (order != 1) set_core_reset(1'b1);
    if (order != 0) set_walk_reset(1'b1);
    if (order != 1) first_accesses();
    wait_until(later_release);
    if (order == 1) set_core_reset(1'b1);
    if (order == 0) set_walk_reset(1'b1);
    if (order == 1) first_accesses();
    wait_quiet(2000, "first accesses after power-on");
    check_first_cycle("power-on reset");
    wait_link(2000);

    run_test(test_name);

    // A second test after a reset of both domains, so that the run count
    // stays within the bench's limit of twelve
    if (then_name != "") begin
      mmu_defaults();
      min_reset(1'b1, 1'b1);
      first_accesses();
      wait_quiet(2000, "first accesses before the second test");
      wait_link(2000);
      test_name = then_name;
      run_test(then_name);
    end

    $display("BENCH INFO test=%s seed=%0d cycles=%0d lookups=%0d hit_pairs=%0d hit_latency_max=%0d walks=%0d fills=%0d resets=%0d",
             test_name, seed, core_cycle, lookups_done, hit_pairs, hit_latency_max, mmu_requests,
             mmu_fills, resets_done);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
