// ============================================================================
// tlb_lookup_select.v : one slice's lookup pins from eight candidates
// ============================================================================

// Synthesis keeps one of these for each slice, which names each slice's
// select in the netlist for timing sessions and ECOs.
(* keep_hierarchy *)
module tlb_lookup_select (
    // candidates 0 to 3 are demand, 4 to 7 lookahead, by port
    input  wire [7:0]   grant,
    input  wire [7:0]   need,
    input  wire [3:0]   dem_status,
    input  wire [7:0]   pixel,
    input  wire [7:0]   header,
    input  wire [7:0]   home,
    input  wire [15:0]  dem_tag,
    input  wire [31:0]  sid,
    input  wire [287:0] pixel_vpn,
    input  wire [287:0] header_vpn,

    output reg          lk_valid,
    output reg          lk_status,
    output reg          lk_pixel,
    output reg          lk_header,
    output reg          lk_home,
    output reg          lk_lookahead,
    output reg  [1:0]   lk_port,
    output reg  [3:0]   lk_tag,
    output reg  [3:0]   lk_sid,
    output reg  [35:0]  lk_pixel_vpn,
    output reg  [35:0]  lk_header_vpn
);

    wire [7:0] chosen = grant & need;

    integer c;

    always @* begin
        lk_valid = |chosen;
        lk_status = 1'b0;
        lk_pixel = 1'b0;
        lk_header = 1'b0;
        lk_home = 1'b0;
        lk_lookahead = |chosen[7:4];
        lk_port = 2'd0;
        lk_tag = 4'd0;
        lk_sid = 4'd0;
        lk_pixel_vpn = 36'd0;
        lk_header_vpn = 36'd0;
        for (c = 0; c < 8; c = c + 1) begin
            lk_pixel = lk_pixel | (chosen[c] & pixel[c]);
            lk_header = lk_header | (chosen[c] & header[c]);
            lk_home = lk_home | (chosen[c] & home[c]);
            lk_port = lk_port | ({2{chosen[c]}} & c[1:0]);
            lk_sid = lk_sid | ({4{chosen[c]}} & sid[4*c +: 4]);
            lk_pixel_vpn = lk_pixel_vpn | ({36{chosen[c]}} & pixel_vpn[36*c +: 36]);
            lk_header_vpn = lk_header_vpn | ({36{chosen[c]}} & header_vpn[36*c +: 36]);
        end
        for (c = 0; c < 4; c = c + 1) begin
            lk_status = lk_status | (chosen[c] & dem_status[c]);
            lk_tag = lk_tag | ({4{chosen[c]}} & dem_tag[4*c +: 4]);
        end
    end

endmodule
