// ============================================================================
// slice_tag_compare.v : stage-3 tag compare of both TLBs
// ============================================================================

module slice_tag_compare (
    input  wire [219:0] pixel_data,
    input  wire [3:0]   pixel_valid,
    input  wire [15:0]  pixel_sid,
    input  wire [26:0]  pixel_tag,
    input  wire [53:0]  header_data,
    input  wire         header_valid,
    input  wire [3:0]   header_sid,
    input  wire [25:0]  header_tag,
    input  wire [3:0]   lookup_sid,
    output wire         pixel_hit,
    output wire [1:0]   pixel_way,
    output reg  [27:0]  pixel_ppn,
    output wire         header_hit,
    output wire [27:0]  header_ppn
);

    integer    w;
    reg  [3:0] way_hit;

    // ------------------------------------------------------------------------
    // Pixel ways
    // ------------------------------------------------------------------------

    always @(*) begin
        pixel_ppn = 28'd0;
        for (w = 0; w < 4; w = w + 1) begin
            way_hit[w] = pixel_valid[w] & (pixel_sid[4*w +: 4] == lookup_sid) & (pixel_data[55*w +: 27] == pixel_tag);
            pixel_ppn  = pixel_ppn | ({28{way_hit[w]}} & pixel_data[55*w + 27 +: 28]);
        end
    end

    assign pixel_hit = |way_hit;
    assign pixel_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

    // ------------------------------------------------------------------------
    // Header entry
    // ------------------------------------------------------------------------

    assign header_hit = header_valid & (header_sid == lookup_sid) & (header_data[25:0] == header_tag);
    assign header_ppn = header_data[53:26];

endmodule
