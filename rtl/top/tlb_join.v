// ============================================================================
// tlb_join.v : peer outcomes, replay routing and completion select
// ============================================================================

module tlb_join (
    input  wire         clk,
    input  wire         rst_n,

    // peer outcomes of eight lanes (demand lanes 0 to 3, lookahead 4 to 7)
    input  wire [63:0]  lane_home,
    input  wire [15:0]  lane_state,
    input  wire [7:0]   lane_fault,
    input  wire [223:0] lane_ppn,
    input  wire [271:0] lane_comp,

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

    // completions
    input  wire [7:0]   cp_valid,
    input  wire [15:0]  cp_port,
    input  wire [31:0]  cp_tag,
    input  wire [7:0]   cp_pixel_fault,
    input  wire [7:0]   cp_header_fault,
    input  wire [223:0] cp_pixel_ppn,
    input  wire [223:0] cp_header_ppn,
    input  wire [271:0] cp_comp,
    output wire [7:0]   cp_ready,
    input  wire [3:0]   cp_allow,
    output reg  [3:0]   cp_offer,
    output wire [3:0]   cp_take,
    output reg  [383:0] cp_response
);

    integer s;
    integer n;
    integer p;
    integer k;

    // ------------------------------------------------------------------------
    // Peer outcomes
    // ------------------------------------------------------------------------

    reg [15:0]  pr_state_next;
    reg [7:0]   pr_fault_next;
    reg [223:0] pr_ppn_next;
    reg [271:0] pr_comp_next;
    reg         lane_hit;

    // each slice is home to at most one lane a cycle
    always @* begin
        pr_state_next = 16'd0;
        pr_fault_next = 8'd0;
        pr_ppn_next = 224'd0;
        pr_comp_next = 272'd0;
        for (s = 0; s < 8; s = s + 1) begin
            for (n = 0; n < 8; n = n + 1) begin
                lane_hit = lane_home[8*n+s];
                pr_state_next[2*s +: 2] = pr_state_next[2*s +: 2] | ({2{lane_hit}} & lane_state[2*n +: 2]);
                pr_fault_next[s] = pr_fault_next[s] | (lane_hit & lane_fault[n]);
                pr_ppn_next[28*s +: 28] = pr_ppn_next[28*s +: 28] | ({28{lane_hit}} & lane_ppn[28*n +: 28]);
                pr_comp_next[34*s +: 34] = pr_comp_next[34*s +: 34] | ({34{lane_hit}} & lane_comp[34*n +: 34]);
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

    // ------------------------------------------------------------------------
    // Completions, rotating over slices for each port
    // ------------------------------------------------------------------------

    reg [11:0] cp_next;
    reg [31:0] cp_pick;
    reg [7:0]  port_offer;
    reg [7:0]  upper;
    reg        found;

    always @* begin
        cp_offer = 4'd0;
        cp_pick = 32'd0;
        for (p = 0; p < 4; p = p + 1) begin
            for (s = 0; s < 8; s = s + 1) begin
                port_offer[s] = cp_valid[s] & (cp_port[2*s +: 2] == p[1:0]);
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
    assign cp_ready = ({8{cp_take[0]}} & cp_pick[7:0]) | ({8{cp_take[1]}} & cp_pick[15:8]) | ({8{cp_take[2]}} & cp_pick[23:16]) | ({8{cp_take[3]}} & cp_pick[31:24]);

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
            for (p = 0; p < 4; p = p + 1) begin
                if (cp_take[p]) begin
                    cp_next[3*p +: 3] <= pick_index[3*p +: 3] + 3'd1;
                end
            end
        end
    end

    // completion responses, faulted halves read as zero
    reg        pick;
    reg        pixel_fault;
    reg        header_fault;

    always @* begin
        cp_response = 384'd0;
        for (p = 0; p < 4; p = p + 1) begin
            for (s = 0; s < 8; s = s + 1) begin
                pick = cp_pick[8*p+s];
                pixel_fault = cp_pixel_fault[s];
                header_fault = cp_header_fault[s];
                cp_response[96*p +: 96] = cp_response[96*p +: 96] | ({96{pick}} & {cp_tag[4*s +: 4], pixel_fault, header_fault, pixel_fault ? 28'd0 : cp_pixel_ppn[28*s +: 28], header_fault ? 28'd0 : cp_header_ppn[28*s +: 28], pixel_fault ? 34'd0 : cp_comp[34*s +: 34]});
            end
        end
    end

endmodule
