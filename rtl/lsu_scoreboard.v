module lsu_scoreboard (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         head_valid,
    input  wire [5:0]   head_id,
    input  wire         head_store,
    input  wire         head_empty,
    input  wire [33:0]  head_base,
    input  wire [15:0]  head_layer,
    input  wire [6:0]   head_format,
    input  wire [15:0]  head_pitch,
    input  wire [1:0]   head_tiling,
    input  wire [25:0]  head_stride,
    input  wire [12:0]  head_x_low,
    input  wire [12:0]  head_x_high,
    input  wire [12:0]  head_y_low,
    input  wire [12:0]  head_y_high,
    input  wire         free_valid,
    input  wire [5:0]   free_id,
    output wire         pop,
    output reg          passed,
    output reg          stalled,
    output reg  [4:0]   pending
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    localparam ENTRIES = 16;

    reg [ENTRIES-1:0] valid;
    wire [ENTRIES-1:0] hit;
    wire [ENTRIES-1:0] released;

    // check, stall and allocate in one cycle
    wire [ENTRIES-1:0] free_entries = ~valid;
    wire [ENTRIES-1:0] lowest_free = free_entries & (~free_entries + 16'd1);
    wire full = &valid;
    wire blocked = (|hit) | (head_store & full);
    wire stall = head_valid & !head_empty & blocked;
    wire allocate = head_valid & !head_empty & head_store & !blocked;

    assign pop = head_valid & !stall;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            reg [5:0] id;
            reg [33:0] base;
            reg [15:0] layer;
            reg [6:0] format;
            reg [15:0] pitch;
            reg [1:0] tiling;
            reg [25:0] stride;
            reg [12:0] x_low;
            reg [12:0] x_high;
            reg [12:0] y_low;
            reg [12:0] y_high;
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(allocate & lowest_free[e]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                id <= head_id;
                base <= head_base;
                layer <= head_layer;
                format <= head_format;
                pitch <= head_pitch;
                tiling <= head_tiling;
                stride <= head_stride;
                x_low <= head_x_low;
                x_high <= head_x_high;
                y_low <= head_y_low;
                y_high <= head_y_high;
            end

            // match rule
            wire same_base = (base == head_base);
            wire same_shape = (format == head_format) & (pitch == head_pitch) & (tiling == head_tiling) & (stride == head_stride);
            wire same_layer = (layer == head_layer);
            wire overlap = (x_low <= head_x_high) & (head_x_low <= x_high) & (y_low <= head_y_high) & (head_y_low <= y_high);

            assign hit[e] = valid[e] & same_base & (!same_shape | (same_layer & overlap));
            assign released[e] = free_valid & valid[e] & (id == free_id);
        end
    endgenerate

    function [4:0] population;
        input [ENTRIES-1:0] bits;
        integer i;
        begin
            population = 5'd0;
            for (i = 0; i < ENTRIES; i = i + 1) begin
                population = population + {4'd0, bits[i]};
            end
        end
    endfunction

    always @(posedge clk) begin
        if (unit_reset) begin
            valid <= {ENTRIES{1'b0}};
            passed <= 1'b0;
            stalled <= 1'b0;
            pending <= 5'd0;
        end else begin
            valid <= (valid & ~released) | ({ENTRIES{allocate}} & lowest_free);
            passed <= pop;
            stalled <= stall;
            pending <= population(valid);
        end
    end

endmodule
