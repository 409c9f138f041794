// ============================================================================
// tlb_walk_arbiter.v : walk grant over slices with credit check
// ============================================================================

module tlb_walk_arbiter #(
    parameter LOOKAHEAD_RESERVE = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    // slice offers
    input  wire [7:0]   wr_valid,
    input  wire [7:0]   wr_header,
    input  wire [7:0]   wr_lookahead,
    input  wire [287:0] wr_vpn,
    output wire [7:0]   wr_grant,

    // walk link
    input  wire         link_up,
    input  wire         link_clear,
    input  wire         req_room,
    input  wire [4:0]   credit_count,
    input  wire         fill_pop,
    output wire         req_write,
    output reg  [37:0]  req_word,
    output reg  [4:0]   fill_reserved
);

    localparam [4:0] FILL_PLACES = 5'd16;
    localparam [4:0] RESERVE     = LOOKAHEAD_RESERVE;

    reg  [2:0] demand_next;
    reg  [2:0] lookahead_next;

    integer s;

    // rotating pick, lowest index at or above the pointer first
    function [7:0] rotate_pick;
        input [7:0] request;
        input [2:0] start;
        reg   [7:0] upper;
        reg   [7:0] pick;
        reg         found;
        integer     k;
        begin
            upper = request & (8'hff << start);
            pick = 8'd0;
            found = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                if (upper[k] & ~found) begin
                    pick[k] = 1'b1;
                    found = 1'b1;
                end
            end
            for (k = 0; k < 8; k = k + 1) begin
                if (request[k] & ~found) begin
                    pick[k] = 1'b1;
                    found = 1'b1;
                end
            end
            rotate_pick = pick;
        end
    endfunction

    function [2:0] encode;
        input [7:0] onehot;
        integer k;
        begin
            encode = 3'd0;
            for (k = 0; k < 8; k = k + 1) begin
                if (onehot[k]) begin
                    encode = encode | k[2:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    wire [7:0] demand_offer = wr_valid & ~wr_lookahead;
    wire [7:0] lookahead_offer = wr_valid & wr_lookahead;

    wire link_ok = link_up & ~link_clear & req_room & (fill_reserved < FILL_PLACES);

    // B0 moves RESERVE to 2 with spare cells, so keep it as one term
    wire demand_credit_ok = (credit_count > 5'd0);
    wire lookahead_credit_ok = (credit_count > RESERVE);

    wire grant_demand = link_ok & demand_credit_ok & (|demand_offer);
    wire grant_lookahead = link_ok & lookahead_credit_ok & ~(|demand_offer) & (|lookahead_offer);

    wire [7:0] demand_pick = rotate_pick(demand_offer, demand_next);
    wire [7:0] lookahead_pick = rotate_pick(lookahead_offer, lookahead_next);

    assign wr_grant = ({8{grant_demand}} & demand_pick) | ({8{grant_lookahead}} & lookahead_pick);
    assign req_write = grant_demand | grant_lookahead;

    always @* begin
        req_word = 38'd0;
        for (s = 0; s < 8; s = s + 1) begin
            req_word = req_word | ({38{wr_grant[s]}} & {wr_lookahead[s], wr_header[s], wr_vpn[s*36 +: 36]});
        end
    end

    // ------------------------------------------------------------------------
    // Rotation and fill places
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            demand_next <= 3'd0;
            lookahead_next <= 3'd0;
        end else begin
            if (grant_demand) begin
                demand_next <= encode(demand_pick) + 3'd1;
            end
            if (grant_lookahead) begin
                lookahead_next <= encode(lookahead_pick) + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n | link_clear) begin
            fill_reserved <= 5'd0;
        end else begin
            fill_reserved <= fill_reserved + {4'd0, req_write} - {4'd0, fill_pop};
        end
    end

endmodule
