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
    input  wire [152:0] next_fields,
    input  wire         free_valid,
    input  wire [5:0]   free_id,
    output wire         pop,
    output reg          passed,
    output reg          stalled,
    output reg  [4:0]   pending,
    output reg          store_done
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    localparam ENTRIES = 16;

    `include "lsu_compare.vh"

    // {base, layer, format, pitch, tiling, stride, x low, x high, y low, y high}
    function collides;
        input [152:0] entry;
        input [152:0] request;
        reg same_base;
        reg same_shape;
        reg same_layer;
        reg overlap;
        begin
            same_base = (entry[152:119] == request[152:119]);
            same_shape = (entry[102:52] == request[102:52]);
            same_layer = (entry[118:103] == request[118:103]);
            overlap = !less_than(request[38:26], entry[51:39]) & !less_than(entry[38:26], request[51:39])
                    & !less_than(request[12:0], entry[25:13]) & !less_than(entry[12:0], request[25:13]);
            collides = same_base & (!same_shape | (same_layer & overlap));
        end
    endfunction

    wire [152:0] head_fields = {head_base, head_layer, head_format, head_pitch, head_tiling, head_stride, head_x_low, head_x_high, head_y_low, head_y_high};

    // The free comes from the east end, so it is registered here before it acts.
    reg [5:0] store_done_id;

    always @(posedge clk) begin
        if (unit_reset) begin
            store_done <= 1'b0;
        end else begin
            store_done <= free_valid;
        end
    end

    always @(posedge clk) begin
        store_done_id <= free_id;
    end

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

    // Each entry is compared with the next head one cycle ahead, while the loop only selects
    // the registered result. The entry that the head allocates is compared with the head itself.
    wire head_free = !head_valid | pop;
    wire head_matches_next = collides(head_fields, next_fields);

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            reg [5:0] id;
            reg [152:0] fields;
            reg match;
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(allocate & lowest_free[e]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                id <= head_id;
                fields <= head_fields;
            end

            always @(posedge clk) begin
                if (head_free) begin
                    match <= (allocate & lowest_free[e]) ? head_matches_next : collides(fields, next_fields);
                end
            end

            assign hit[e] = valid[e] & match;
            assign released[e] = store_done & valid[e] & (id == store_done_id);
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
