// ============================================================================
// tlb_crossbar.v : request crossbar from four ports to eight slices
// ============================================================================

module tlb_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   rotation,

    // demand candidates
    input  wire [3:0]   dem_valid,
    input  wire [35:0]  dem_need,
    input  wire [31:0]  dem_pixel_mask,
    input  wire [31:0]  dem_header_mask,
    input  wire [31:0]  dem_home_mask,
    input  wire [3:0]   dem_status,
    input  wire [15:0]  dem_tag,
    input  wire [15:0]  dem_sid,
    input  wire [143:0] dem_pixel_vpn,
    input  wire [143:0] dem_header_vpn,
    input  wire [3:0]   dem_inv_all,
    input  wire [35:0]  dem_need_next,
    output wire [3:0]   dem_grant,

    // lookahead candidates
    input  wire [3:0]   la_valid,
    input  wire [31:0]  la_pixel_mask,
    input  wire [31:0]  la_header_mask,
    input  wire [31:0]  la_home_mask,
    input  wire [15:0]  la_sid,
    input  wire [143:0] la_pixel_vpn,
    input  wire [143:0] la_header_vpn,
    input  wire [31:0]  la_need_next,
    output wire [3:0]   la_grant,

    // slice lookup pins
    output wire [7:0]   lk_valid,
    output wire [7:0]   lk_status,
    output wire [7:0]   lk_pixel,
    output wire [7:0]   lk_header,
    output wire [7:0]   lk_home,
    output wire [7:0]   lk_lookahead,
    output wire [15:0]  lk_port,
    output wire [31:0]  lk_tag,
    output wire [31:0]  lk_sid,
    output wire [287:0] lk_pixel_vpn,
    output wire [287:0] lk_header_vpn,

    // invalidation bus, one cycle after the grant
    output reg          inv_valid,
    output reg          inv_all,
    output reg  [3:0]   inv_sid
);

    // candidates 0 to 3 are demand, 4 to 7 lookahead, by port
    reg  [7:0]  candidate_valid;
    reg  [71:0] need_next;
    reg  [63:0] conflict_next;
    reg  [63:0] conflict_pair;
    reg  [63:0] conflict;
    wire [7:0]  grant;

    integer a;
    integer b;
    integer p;

    always @* begin
        candidate_valid = {la_valid, dem_valid};
        for (p = 0; p < 4; p = p + 1) begin
            need_next[9*p +: 9] = dem_need_next[9*p +: 9];
            need_next[9*(p+4) +: 9] = {1'b0, la_need_next[8*p +: 8]};
        end
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // Conflicts between candidates are registered from the needs that the
    // candidate registers load, which takes them off the grant path.
    always @* begin
        conflict_next = 64'd0;
        for (a = 0; a < 8; a = a + 1) begin
            for (b = a + 1; b < 8; b = b + 1) begin
                conflict_next[8*a+b] = |(need_next[9*a +: 9] & need_next[9*b +: 9]);
            end
        end
    end

    always @(posedge clk) begin
        conflict_pair <= conflict_next;
    end

    always @* begin
        for (a = 0; a < 8; a = a + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                conflict[8*a+b] = (a < b) ? conflict_pair[8*a+b] : ((a > b) ? conflict_pair[8*b+a] : 1'b0);
            end
        end
    end

    tlb_grant u_grant (
        .rotation        (rotation),
        .candidate_valid (candidate_valid),
        .conflict        (conflict),
        .grant           (grant)
    );

    assign dem_grant = grant[3:0];
    assign la_grant = grant[7:4];

    // ------------------------------------------------------------------------
    // Slice pins
    // ------------------------------------------------------------------------

    // candidate fields in candidate order, demand then lookahead
    wire [31:0]  sid = {la_sid, dem_sid};
    wire [287:0] pixel_vpn = {la_pixel_vpn, dem_pixel_vpn};
    wire [287:0] header_vpn = {la_header_vpn, dem_header_vpn};

    genvar g;
    genvar c;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slice
            wire [7:0] need;
            wire [7:0] pixel;
            wire [7:0] header;
            wire [7:0] home;

            for (c = 0; c < 4; c = c + 1) begin : g_candidate
                assign need[c] = dem_need[9*c+g];
                assign need[c+4] = la_pixel_mask[8*c+g] | la_header_mask[8*c+g];
                assign pixel[c] = dem_pixel_mask[8*c+g];
                assign pixel[c+4] = la_pixel_mask[8*c+g];
                assign header[c] = dem_header_mask[8*c+g];
                assign header[c+4] = la_header_mask[8*c+g];
                assign home[c] = dem_home_mask[8*c+g];
                assign home[c+4] = la_home_mask[8*c+g];
            end

            tlb_lookup_select u_select (
                .grant         (grant),
                .need          (need),
                .dem_status    (dem_status),
                .pixel         (pixel),
                .header        (header),
                .home          (home),
                .dem_tag       (dem_tag),
                .sid           (sid),
                .pixel_vpn     (pixel_vpn),
                .header_vpn    (header_vpn),
                .lk_valid      (lk_valid[g]),
                .lk_status     (lk_status[g]),
                .lk_pixel      (lk_pixel[g]),
                .lk_header     (lk_header[g]),
                .lk_home       (lk_home[g]),
                .lk_lookahead  (lk_lookahead[g]),
                .lk_port       (lk_port[2*g +: 2]),
                .lk_tag        (lk_tag[4*g +: 4]),
                .lk_sid        (lk_sid[4*g +: 4]),
                .lk_pixel_vpn  (lk_pixel_vpn[36*g +: 36]),
                .lk_header_vpn (lk_header_vpn[36*g +: 36])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Invalidation bus
    // ------------------------------------------------------------------------

    reg        inv_grant;
    reg        inv_all_next;
    reg  [3:0] inv_sid_next;

    always @* begin
        inv_grant = 1'b0;
        inv_all_next = 1'b0;
        inv_sid_next = 4'd0;
        for (p = 0; p < 4; p = p + 1) begin
            if (grant[p] & dem_need[9*p+8]) begin
                inv_grant = 1'b1;
                inv_all_next = inv_all_next | dem_inv_all[p];
                inv_sid_next = inv_sid_next | dem_sid[4*p +: 4];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            inv_valid <= 1'b0;
        end else begin
            inv_valid <= inv_grant;
        end
    end

    always @(posedge clk) begin
        if (inv_grant) begin
            inv_all <= inv_all_next;
            inv_sid <= inv_sid_next;
        end
    end

endmodule
