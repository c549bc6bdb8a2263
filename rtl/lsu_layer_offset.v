module lsu_layer_offset (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         request_valid,
    input  wire [15:0]  request_layer,
    input  wire [25:0]  request_stride,
    input  wire [33:0]  request_base,
    output reg  [33:0]  layer_base
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    // products of the low and high layer bytes, cycle 2
    reg valid_two;
    reg [33:0] low_product;
    reg [25:0] high_product;
    reg [33:0] base_two;

    // the high product is needed only below bit 26
    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] low_full = {26'd0, request_layer[7:0]} * {8'd0, request_stride};
    wire [33:0] high_full = {26'd0, request_layer[15:8]} * {8'd0, request_stride};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (unit_reset) begin
            valid_two <= 1'b0;
        end else begin
            valid_two <= request_valid;
        end
    end

    wire product_clk;

    clock_gate u_product_gate (
        .clk(clk),
        .enable(request_valid),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk) begin
        low_product <= low_full;
        high_product <= high_full[25:0];
        base_two <= request_base;
    end

    // sum modulo 2^40 in line units, cycle 3
    wire sum_clk;

    clock_gate u_sum_gate (
        .clk(clk),
        .enable(valid_two),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        layer_base <= base_two + low_product + {high_product, 8'd0};
    end

endmodule
