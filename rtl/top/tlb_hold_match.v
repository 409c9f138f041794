// ============================================================================
// tlb_hold_match.v : hold-tag compare, request roles and ready
// ============================================================================

// Everything that the request pins reach within the accepting cycle is kept
// in this module, which the floorplan places where the client pins enter
// the spine. Its other inputs come from registers of the port.
(* keep_hierarchy *)
module tlb_hold_match (
    input  wire        clk,
    input  wire        rst_n,

    // request pins
    input  wire        req_valid,
    input  wire [1:0]  req_opcode,
    input  wire [3:0]  req_select,
    input  wire [35:0] req_page,

    // hold tags as seen in this cycle
    input  wire        pixel_valid_now,
    input  wire [3:0]  pixel_sid_now,
    input  wire [35:0] pixel_page_now,
    input  wire        header_valid_now,
    input  wire [3:0]  header_sid_now,
    input  wire [35:0] header_page_now,
    input  wire [14:0] header_mask_now,

    // roles kept while no request is accepted, {follow, leader}
    input  wire [1:0]  pixel_role_kept,
    input  wire [1:0]  header_role_kept,

    // ready outcomes formed from registers
    input  wire        ready_idle,
    input  wire        ready_free,
    input  wire        ready_need,
    input  wire        ready_block,

    output reg         req_ready,
    output wire        accept,
    output wire        desc_write_accept,
    output reg  [1:0]  pixel_role,
    output reg  [1:0]  header_role
);

    wire req_lookup = (req_opcode == 2'd0);

    assign accept = req_valid & req_ready;
    assign desc_write_accept = accept & (req_opcode == 2'd1);

    // ------------------------------------------------------------------------
    // Hold-tag compare
    // ------------------------------------------------------------------------

    wire [14:0] header_low_diff = (req_page[14:0] ^ header_page_now[14:0]) & header_mask_now;
    wire pixel_match = pixel_valid_now & (req_select == pixel_sid_now) & (req_page == pixel_page_now);
    wire header_match = header_valid_now & (req_select == header_sid_now) & (req_page[35:15] == header_page_now[35:15]) & ~(|header_low_diff);

    // ------------------------------------------------------------------------
    // Roles, with the tag compare as the last select
    // ------------------------------------------------------------------------

    wire [1:0] pixel_role_next;
    wire [1:0] header_role_next;

    tlb_late_select #(
        .WIDTH (2)
    ) u_pixel_role (
        .select     (pixel_match),
        .when_set   (req_ready ? {req_lookup, 1'b0} : pixel_role_kept),
        .when_clear (req_ready ? {1'b0, req_lookup} : pixel_role_kept),
        .out        (pixel_role_next)
    );

    tlb_late_select #(
        .WIDTH (2)
    ) u_header_role (
        .select     (header_match),
        .when_set   (req_ready ? {req_lookup, 1'b0} : header_role_kept),
        .when_clear (req_ready ? {1'b0, req_lookup} : header_role_kept),
        .out        (header_role_next)
    );

    always @(posedge clk) begin
        pixel_role <= pixel_role_next;
        header_role <= header_role_next;
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    reg ready_other;

    always @* begin
        case (req_opcode)
            2'd1:    ready_other = ready_free;
            2'd3:    ready_other = req_select[3] ? ready_free : ready_need;
            default: ready_other = ready_need;
        endcase
    end

    // The reset is taken into both outcomes, so that the compare results
    // meet them in the last gate before the register. ready_need implies
    // ready_free, so ready_if_not implies ready_if_held, and the select by
    // the pair's hold result is an OR term that both tag compares enable.
    wire ready_if_held = rst_n & (accept ? (req_lookup ? ready_free : ready_other) : ready_idle);
    wire ready_if_not = rst_n & (accept ? (req_lookup ? ready_need : ready_other) : ready_idle);
    wire ready_next;

    tlb_late_or u_ready_select (
        .late_a (pixel_match),
        .late_b (header_match),
        .base   (ready_if_not),
        .term   (ready_if_held),
        .block  (ready_block),
        .out    (ready_next)
    );

    always @(posedge clk) begin
        req_ready <= ready_next;
    end

endmodule
