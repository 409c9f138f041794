// ============================================================================
// tlb_join.v : peer outcomes, replay routing and completion select
// ============================================================================

module tlb_join (
    input  wire         clk,
    input  wire         rst_n,

    // peer outcomes of eight lanes (demand lanes 0 to 3, lookahead 4 to 7):
    // header half from another slice, chosen in cycle 3, or hold data
    input  wire [63:0]  lane_slice_home,
    input  wire [63:0]  lane_slice_sel,
    input  wire [63:0]  lane_hold_home,
    input  wire [15:0]  lane_hold_state,
    input  wire [223:0] lane_hold_ppn,
    input  wire [271:0] lane_hold_comp,

    // slice header results in cycle 4
    input  wire [15:0]  rs_header_state,
    input  wire [7:0]   rs_header_fault,
    input  wire [223:0] rs_header_ppn,

    // slice allocation pins in cycle 5
    output reg  [15:0]  pr_state,
    output reg  [7:0]   pr_fault,
    output reg  [223:0] pr_ppn,
    output reg  [271:0] pr_comp,

    // replays
    input  wire [7:0]   rp_valid,
    input  wire [15:0]  rp_port,
    input  wire [31:0]  rp_tag,
    output reg  [63:0]  replay_set,
    output reg  [3:0]   replay_arrive,

    // completions
    input  wire [7:0]   cp_valid,
    input  wire [15:0]  cp_port,
    input  wire [31:0]  cp_tag,
    input  wire [7:0]   cp_pixel_fault,
    input  wire [7:0]   cp_header_fault,
    input  wire [223:0] cp_pixel_ppn,
    input  wire [223:0] cp_header_ppn,
    input  wire [271:0] cp_comp,
    output reg  [7:0]   cp_ready,
    input  wire [3:0]   cp_allow,
    output reg  [3:0]   cp_offer,
    output wire [3:0]   cp_take,
    output reg  [3:0]   cp_store,
    output reg  [383:0] cp_response
);

    integer s;
    integer n;
    integer p;
    integer k;
    integer q;

    // ------------------------------------------------------------------------
    // Peer outcomes
    // ------------------------------------------------------------------------

    // Each slice is home to at most one lane a cycle and looks up at most
    // one header half, so the peer select is one-hot in both directions.
    reg  [63:0]  peer_slice_next;
    reg  [63:0]  peer_slice;
    reg  [15:0]  pr_state_next;
    reg  [7:0]   pr_fault_next;
    reg  [223:0] pr_ppn_next;
    reg  [271:0] pr_comp_next;
    reg          lane_hit;

    // peer_slice[8*h+k]: home slice h takes the header half of slice k
    always @* begin
        peer_slice_next = 64'd0;
        for (s = 0; s < 8; s = s + 1) begin
            for (n = 0; n < 8; n = n + 1) begin
                peer_slice_next[8*s +: 8] = peer_slice_next[8*s +: 8] | ({8{lane_slice_home[8*n+s]}} & lane_slice_sel[8*n +: 8]);
            end
        end
    end

    always @(posedge clk) begin
        peer_slice <= peer_slice_next;
    end

    always @* begin
        pr_state_next = 16'd0;
        pr_fault_next = 8'd0;
        pr_ppn_next = 224'd0;
        pr_comp_next = 272'd0;
        for (s = 0; s < 8; s = s + 1) begin
            for (n = 0; n < 8; n = n + 1) begin
                lane_hit = peer_slice[8*s+n];
                pr_state_next[2*s +: 2] = pr_state_next[2*s +: 2] | ({2{lane_hit}} & rs_header_state[2*n +: 2]);
                pr_fault_next[s] = pr_fault_next[s] | (lane_hit & rs_header_fault[n]);
                pr_ppn_next[28*s +: 28] = pr_ppn_next[28*s +: 28] | ({28{lane_hit}} & rs_header_ppn[28*n +: 28]);
                lane_hit = lane_hold_home[8*n+s];
                pr_state_next[2*s +: 2] = pr_state_next[2*s +: 2] | ({2{lane_hit}} & lane_hold_state[2*n +: 2]);
                pr_ppn_next[28*s +: 28] = pr_ppn_next[28*s +: 28] | ({28{lane_hit}} & lane_hold_ppn[28*n +: 28]);
                pr_comp_next[34*s +: 34] = pr_comp_next[34*s +: 34] | ({34{lane_hit}} & lane_hold_comp[34*n +: 34]);
            end
        end
    end

    always @(posedge clk) begin
        pr_state <= pr_state_next;
        pr_fault <= pr_fault_next;
        pr_ppn <= pr_ppn_next;
        pr_comp <= pr_comp_next;
    end

    // ------------------------------------------------------------------------
    // Replays
    // ------------------------------------------------------------------------

    always @* begin
        replay_set = 64'd0;
        for (s = 0; s < 8; s = s + 1) begin
            if (rp_valid[s]) begin
                replay_set[16*rp_port[2*s +: 2] + rp_tag[4*s +: 4]] = 1'b1;
            end
        end
    end

    // Whether a port receives any replay, without the tag decode, for the
    // ports' ready logic
    always @* begin
        replay_arrive = 4'd0;
        for (s = 0; s < 8; s = s + 1) begin
            for (p = 0; p < 4; p = p + 1) begin
                replay_arrive[p] = replay_arrive[p] | (rp_valid[s] & (rp_port[2*s +: 2] == p[1:0]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Completions, rotating over slices for each port
    // ------------------------------------------------------------------------

    // The choice is registered. A slice chosen in cycle t sees cp_ready in
    // t+1 and holds its completion until then, so it is left out of the
    // choice in t+1, and the response buffer takes the word from its pins
    // in t+1. The place is counted at the choice.
    reg [11:0] cp_next;
    reg [31:0] cp_pick;
    reg [31:0] cp_chosen;
    reg [7:0]  port_offer;
    reg [7:0]  upper;
    reg        found;

    wire [7:0] cp_open = cp_valid & ~cp_ready;

    always @* begin
        cp_offer = 4'd0;
        cp_pick = 32'd0;
        for (p = 0; p < 4; p = p + 1) begin
            for (s = 0; s < 8; s = s + 1) begin
                port_offer[s] = cp_open[s] & (cp_port[2*s +: 2] == p[1:0]);
            end
            cp_offer[p] = |port_offer;
            upper = port_offer & (8'hff << cp_next[3*p +: 3]);
            found = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                if (upper[k] & ~found) begin
                    cp_pick[8*p+k] = 1'b1;
                    found = 1'b1;
                end
            end
            for (k = 0; k < 8; k = k + 1) begin
                if (port_offer[k] & ~found) begin
                    cp_pick[8*p+k] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    end

    assign cp_take = cp_offer & cp_allow;

    // A pick implies an offer, so the offer's OR stays off this path.
    wire [31:0] cp_taken = {{8{cp_allow[3]}}, {8{cp_allow[2]}}, {8{cp_allow[1]}}, {8{cp_allow[0]}}} & cp_pick;

    always @(posedge clk) begin
        if (!rst_n) begin
            cp_ready <= 8'd0;
            cp_store <= 4'd0;
        end else begin
            cp_ready <= cp_taken[7:0] | cp_taken[15:8] | cp_taken[23:16] | cp_taken[31:24];
            cp_store <= cp_take;
        end
    end

    always @(posedge clk) begin
        cp_chosen <= cp_taken;
    end

    reg [11:0] pick_index;

    always @* begin
        pick_index = 12'd0;
        for (p = 0; p < 4; p = p + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                if (cp_pick[8*p+k]) begin
                    pick_index[3*p +: 3] = k[2:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cp_next <= 12'd0;
        end else begin
            for (q = 0; q < 4; q = q + 1) begin
                if (cp_take[q]) begin
                    cp_next[3*q +: 3] <= pick_index[3*q +: 3] + 3'd1;
                end
            end
        end
    end

    // completion responses; the response buffer zeroes faulted halves
    reg        pick;

    always @* begin
        cp_response = 384'd0;
        for (p = 0; p < 4; p = p + 1) begin
            for (s = 0; s < 8; s = s + 1) begin
                pick = cp_chosen[8*p+s];
                cp_response[96*p +: 96] = cp_response[96*p +: 96] | ({96{pick}} & {cp_tag[4*s +: 4], cp_pixel_fault[s], cp_header_fault[s], cp_pixel_ppn[28*s +: 28], cp_header_ppn[28*s +: 28], cp_comp[34*s +: 34]});
            end
        end
    end

endmodule
