module lsu_column_bounds (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         valid,
    input  wire [51:0]  pair_x_low,
    input  wire [51:0]  pair_x_high,
    input  wire [51:0]  pair_y_low,
    input  wire [51:0]  pair_y_high,
    output reg  [12:0]  x_low,
    output reg  [12:0]  x_high,
    output reg  [12:0]  y_low,
    output reg  [12:0]  y_high
);

    `include "lsu_compare.vh"

    function [12:0] lower;
        input [12:0] first;
        input [12:0] second;
        begin
            lower = less_than(second, first) ? second : first;
        end
    endfunction

    function [12:0] higher;
        input [12:0] first;
        input [12:0] second;
        begin
            higher = less_than(first, second) ? second : first;
        end
    endfunction

    // the column's four lane pairs, min and max trees
    wire [12:0] x_low_north = lower(pair_x_low[12:0], pair_x_low[25:13]);
    wire [12:0] x_low_south = lower(pair_x_low[38:26], pair_x_low[51:39]);
    wire [12:0] x_high_north = higher(pair_x_high[12:0], pair_x_high[25:13]);
    wire [12:0] x_high_south = higher(pair_x_high[38:26], pair_x_high[51:39]);
    wire [12:0] y_low_north = lower(pair_y_low[12:0], pair_y_low[25:13]);
    wire [12:0] y_low_south = lower(pair_y_low[38:26], pair_y_low[51:39]);
    wire [12:0] y_high_north = higher(pair_y_high[12:0], pair_y_high[25:13]);
    wire [12:0] y_high_south = higher(pair_y_high[38:26], pair_y_high[51:39]);

    wire bounds_clk;

    clock_gate u_bounds_gate (
        .clk(clk),
        .enable(valid),
        .test_enable(scan_en),
        .gated_clk(bounds_clk)
    );

    always @(posedge bounds_clk) begin
        x_low <= lower(x_low_north, x_low_south);
        x_high <= higher(x_high_north, x_high_south);
        y_low <= lower(y_low_north, y_low_south);
        y_high <= higher(y_high_north, y_high_south);
    end

endmodule
