// ============================================================================
// tlb_descriptor_table.v : sixteen surface descriptors
// ============================================================================

module tlb_descriptor_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // writes, one per port, highest port wins; selects are one-hot
    input  wire [3:0]   write_valid,
    input  wire [63:0]  write_select,
    input  wire [15:0]  write_field,
    input  wire [191:0] write_value,

    // reads, one per port
    input  wire [63:0]  read_select,
    output reg  [3:0]   read_valid,
    output reg  [143:0] read_pixel_base,
    output reg  [143:0] read_header_base,
    output reg  [15:0]  read_ratio,
    output reg  [15:0]  read_distance
);

    reg  [15:0]  entry_valid;
    wire [575:0] entry_pixel_base;
    wire [575:0] entry_header_base;
    wire [63:0]  entry_ratio;
    wire [63:0]  entry_distance;

    genvar e;
    integer p;
    integer r;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            reg  [2:0]  write_hit;
            reg  [35:0] pixel_data;
            reg  [35:0] header_data;
            reg  [8:0]  control_data;
            wire        pixel_clk;
            wire        header_clk;
            wire        control_clk;
            reg  [35:0] pixel_base;
            reg  [35:0] header_base;
            reg  [7:0]  control;
            integer     q;

            // later ports override earlier ones
            always @* begin
                write_hit = 3'd0;
                pixel_data = 36'd0;
                header_data = 36'd0;
                control_data = 9'd0;
                for (q = 0; q < 4; q = q + 1) begin
                    if (write_valid[q] & write_select[16*q+e]) begin
                        if (write_field[4*q +: 4] == 4'd0) begin
                            write_hit[0] = 1'b1;
                            pixel_data = write_value[48*q+12 +: 36];
                        end
                        if (write_field[4*q +: 4] == 4'd1) begin
                            write_hit[1] = 1'b1;
                            header_data = write_value[48*q+12 +: 36];
                        end
                        if (write_field[4*q +: 4] == 4'd2) begin
                            write_hit[2] = 1'b1;
                            control_data = write_value[48*q +: 9];
                        end
                    end
                end
            end

            clock_gate u_pixel_gate (
                .clk         (clk),
                .enable      (write_hit[0]),
                .test_enable (test_mode),
                .gated_clk   (pixel_clk)
            );

            clock_gate u_header_gate (
                .clk         (clk),
                .enable      (write_hit[1]),
                .test_enable (test_mode),
                .gated_clk   (header_clk)
            );

            clock_gate u_control_gate (
                .clk         (clk),
                .enable      (write_hit[2]),
                .test_enable (test_mode),
                .gated_clk   (control_clk)
            );

            always @(posedge pixel_clk) begin
                pixel_base <= pixel_data;
            end

            always @(posedge header_clk) begin
                header_base <= header_data;
            end

            always @(posedge control_clk) begin
                control <= control_data[7:0];
            end

            // valid bit stays outside the gate so that reset clears it
            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid[e] <= 1'b0;
                end else if (write_hit[2]) begin
                    entry_valid[e] <= control_data[8];
                end
            end

            assign entry_pixel_base[36*e +: 36] = pixel_base;
            assign entry_header_base[36*e +: 36] = header_base;
            assign entry_ratio[4*e +: 4] = control[3:0];
            assign entry_distance[4*e +: 4] = control[7:4];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    // The select is a one-hot register in each port, so a read is one AND-OR
    // over the entries and no select bit fans out to the whole table.
    always @* begin
        read_valid = 4'd0;
        read_pixel_base = 144'd0;
        read_header_base = 144'd0;
        read_ratio = 16'd0;
        read_distance = 16'd0;
        for (p = 0; p < 4; p = p + 1) begin
            for (r = 0; r < 16; r = r + 1) begin
                read_valid[p] = read_valid[p] | (read_select[16*p+r] & entry_valid[r]);
                read_pixel_base[36*p +: 36] = read_pixel_base[36*p +: 36] | ({36{read_select[16*p+r]}} & entry_pixel_base[36*r +: 36]);
                read_header_base[36*p +: 36] = read_header_base[36*p +: 36] | ({36{read_select[16*p+r]}} & entry_header_base[36*r +: 36]);
                read_ratio[4*p +: 4] = read_ratio[4*p +: 4] | ({4{read_select[16*p+r]}} & entry_ratio[4*r +: 4]);
                read_distance[4*p +: 4] = read_distance[4*p +: 4] | ({4{read_select[16*p+r]}} & entry_distance[4*r +: 4]);
            end
        end
    end

endmodule
