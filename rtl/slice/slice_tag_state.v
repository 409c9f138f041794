// ============================================================================
// slice_tag_state.v : valid bits, surface ids, replacement pointers
// ============================================================================

module slice_tag_state (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  lookup_set_high,
    input  wire [7:0]  lookup_set_low,
    output reg  [3:0]  lookup_pixel_valid,
    output reg  [15:0] lookup_pixel_sid,
    input  wire [15:0] lookup_index_high,
    input  wire [7:0]  lookup_index_low,
    output reg         lookup_header_valid,
    output reg  [3:0]  lookup_header_sid,

    input  wire [5:0]  fill_set,
    output reg  [3:0]  fill_pixel_valid,
    output reg  [1:0]  fill_pointer,

    input  wire        pixel_write,
    input  wire [1:0]  pixel_write_way,
    input  wire [3:0]  pixel_write_sid,
    input  wire        pixel_write_advance,
    input  wire        header_write,
    input  wire [6:0]  header_write_index,
    input  wire [3:0]  header_write_sid,

    input  wire        inv_valid,
    input  wire        inv_all,
    input  wire [3:0]  inv_sid
);

    reg  [255:0]  pixel_valid;
    wire [1023:0] pixel_sid;
    reg  [127:0]  header_valid;
    wire [511:0]  header_sid;
    wire [127:0]  pointer;

    genvar e;

    // ------------------------------------------------------------------------
    // Pixel entries
    // ------------------------------------------------------------------------

    generate
        for (e = 0; e < 256; e = e + 1) begin : gen_pixel
            reg  [3:0] sid;
            wire       write_hit;
            wire [3:0] sid_next;
            wire       clear;

            assign write_hit = pixel_write & (fill_set == e[7:2]) & (pixel_write_way == e[1:0]);
            assign sid_next  = write_hit ? pixel_write_sid : sid;

            // an invalidation in the write cycle also clears the new entry
            assign clear = inv_valid & (inv_all | (sid_next == inv_sid));

            always @(posedge clk) begin
                if (!rst_n) begin
                    pixel_valid[e] <= 1'b0;
                end else begin
                    pixel_valid[e] <= (pixel_valid[e] | write_hit) & ~clear;
                end
            end

            always @(posedge clk) begin
                sid <= sid_next;
            end

            assign pixel_sid[4*e +: 4] = sid;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Header entries
    // ------------------------------------------------------------------------

    generate
        for (e = 0; e < 128; e = e + 1) begin : gen_header
            reg  [3:0] sid;
            wire       write_hit;
            wire [3:0] sid_next;
            wire       clear;

            assign write_hit = header_write & (header_write_index == e[6:0]);
            assign sid_next  = write_hit ? header_write_sid : sid;
            assign clear     = inv_valid & (inv_all | (sid_next == inv_sid));

            always @(posedge clk) begin
                if (!rst_n) begin
                    header_valid[e] <= 1'b0;
                end else begin
                    header_valid[e] <= (header_valid[e] | write_hit) & ~clear;
                end
            end

            always @(posedge clk) begin
                sid <= sid_next;
            end

            assign header_sid[4*e +: 4] = sid;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round-robin pointers
    // ------------------------------------------------------------------------

    generate
        for (e = 0; e < 64; e = e + 1) begin : gen_pointer
            reg [1:0] way;

            always @(posedge clk) begin
                if (!rst_n) begin
                    way <= 2'd0;
                end else if (pixel_write & pixel_write_advance & (fill_set == e[5:0])) begin
                    way <= way + 2'd1;
                end
            end

            assign pointer[2*e +: 2] = way;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    // The lookup ports take the set and index as two registered one-hot
    // groups, which keeps the decode out of cycle 3.
    integer s;

    always @(*) begin
        lookup_pixel_valid = 4'd0;
        lookup_pixel_sid   = 16'd0;
        fill_pixel_valid   = 4'd0;
        fill_pointer       = 2'd0;
        for (s = 0; s < 64; s = s + 1) begin
            lookup_pixel_valid = lookup_pixel_valid | ({4{lookup_set_high[s/8] & lookup_set_low[s%8]}} & pixel_valid[4*s +: 4]);
            lookup_pixel_sid   = lookup_pixel_sid | ({16{lookup_set_high[s/8] & lookup_set_low[s%8]}} & pixel_sid[16*s +: 16]);
            fill_pixel_valid   = fill_pixel_valid | ({4{fill_set == s[5:0]}} & pixel_valid[4*s +: 4]);
            fill_pointer       = fill_pointer | ({2{fill_set == s[5:0]}} & pointer[2*s +: 2]);
        end
    end

    always @(*) begin
        lookup_header_valid = 1'b0;
        lookup_header_sid   = 4'd0;
        for (s = 0; s < 128; s = s + 1) begin
            lookup_header_valid = lookup_header_valid | (lookup_index_high[s/8] & lookup_index_low[s%8] & header_valid[s]);
            lookup_header_sid   = lookup_header_sid | ({4{lookup_index_high[s/8] & lookup_index_low[s%8]}} & header_sid[4*s +: 4]);
        end
    end

endmodule
