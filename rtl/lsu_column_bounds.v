module lsu_column_bounds (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         valid,
    input  wire [7:0]   active,
    // only the tile bits of each coordinate are compared
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] x,
    input  wire [127:0] y,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [12:0]  x_low,
    output reg  [12:0]  x_high,
    output reg  [12:0]  y_low,
    output reg  [12:0]  y_high
);

    function [12:0] lower;
        input [12:0] first;
        input [12:0] second;
        begin
            lower = (second < first) ? second : first;
        end
    endfunction

    function [12:0] higher;
        input [12:0] first;
        input [12:0] second;
        begin
            higher = (second > first) ? second : first;
        end
    endfunction

    // An inactive lane enters the low tree as all ones and the high tree as zero, so it never
    // wins, and a column with no active lane leaves the rectangle unchanged.
    reg [8*13-1:0] x_low_lanes;
    reg [8*13-1:0] x_high_lanes;
    reg [8*13-1:0] y_low_lanes;
    reg [8*13-1:0] y_high_lanes;
    reg [4*13-1:0] x_low_pairs;
    reg [4*13-1:0] x_high_pairs;
    reg [4*13-1:0] y_low_pairs;
    reg [4*13-1:0] y_high_pairs;
    reg [2*13-1:0] x_low_quads;
    reg [2*13-1:0] x_high_quads;
    reg [2*13-1:0] y_low_quads;
    reg [2*13-1:0] y_high_quads;
    integer i;

    // tile coordinates, min and max trees
    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            x_low_lanes[13*i +: 13] = x[16*i+3 +: 13] | {13{!active[i]}};
            x_high_lanes[13*i +: 13] = x[16*i+3 +: 13] & {13{active[i]}};
            y_low_lanes[13*i +: 13] = y[16*i+3 +: 13] | {13{!active[i]}};
            y_high_lanes[13*i +: 13] = y[16*i+3 +: 13] & {13{active[i]}};
        end
        for (i = 0; i < 4; i = i + 1) begin
            x_low_pairs[13*i +: 13] = lower(x_low_lanes[26*i +: 13], x_low_lanes[26*i+13 +: 13]);
            x_high_pairs[13*i +: 13] = higher(x_high_lanes[26*i +: 13], x_high_lanes[26*i+13 +: 13]);
            y_low_pairs[13*i +: 13] = lower(y_low_lanes[26*i +: 13], y_low_lanes[26*i+13 +: 13]);
            y_high_pairs[13*i +: 13] = higher(y_high_lanes[26*i +: 13], y_high_lanes[26*i+13 +: 13]);
        end
        for (i = 0; i < 2; i = i + 1) begin
            x_low_quads[13*i +: 13] = lower(x_low_pairs[26*i +: 13], x_low_pairs[26*i+13 +: 13]);
            x_high_quads[13*i +: 13] = higher(x_high_pairs[26*i +: 13], x_high_pairs[26*i+13 +: 13]);
            y_low_quads[13*i +: 13] = lower(y_low_pairs[26*i +: 13], y_low_pairs[26*i+13 +: 13]);
            y_high_quads[13*i +: 13] = higher(y_high_pairs[26*i +: 13], y_high_pairs[26*i+13 +: 13]);
        end
    end

    wire bounds_clk;

    clock_gate u_bounds_gate (
        .clk(clk),
        .enable(valid),
        .test_enable(scan_en),
        .gated_clk(bounds_clk)
    );

    always @(posedge bounds_clk) begin
        x_low <= lower(x_low_quads[12:0], x_low_quads[25:13]);
        x_high <= higher(x_high_quads[12:0], x_high_quads[25:13]);
        y_low <= lower(y_low_quads[12:0], y_low_quads[25:13]);
        y_high <= higher(y_high_quads[12:0], y_high_quads[25:13]);
    end

endmodule
