module lsu_writeback (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          request_valid,
    input  wire [5:0]    request_id,
    input  wire [7:0]    request_tag,
    input  wire [31:0]   request_mask,
    input  wire          answer_valid,
    input  wire [5:0]    answer_id,
    input  wire [1:0]    answer_beat,
    input  wire          answer_last,
    input  wire [1023:0] answer_data,
    output reg           wb_take,
    output reg           wb_valid,
    input  wire          wb_ready,
    output wire [1023:0] wb_data,
    output wire [7:0]    wb_tag,
    output wire [1:0]    wb_beat,
    output wire          wb_last,
    output wire [31:0]   wb_mask,
    output reg           load_free,
    output reg  [5:0]    load_free_id
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    localparam WIDTH = 1073;
    localparam [1:0] LAST = 2'd2;

    // tag and lane mask of every id
    wire [64*40-1:0] tables;

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : id_table
            localparam [5:0] INDEX = e;
            reg [7:0] tag;
            reg [31:0] mask;
            wire table_clk;

            clock_gate u_table_gate (
                .clk(clk),
                .enable(request_valid & (request_id == INDEX)),
                .test_enable(scan_en),
                .gated_clk(table_clk)
            );

            always @(posedge table_clk) begin
                tag <= request_tag;
                mask <= request_mask;
            end

            assign tables[40*e +: 40] = {tag, mask};
        end
    endgenerate

    // tag and mask are zero between answers, so that no output is unknown while the queue idles
    wire [39:0] answer_table = {40{answer_valid}} & tables[40*answer_id +: 40];
    wire [WIDTH-1:0] arriving = {answer_data, answer_id, answer_beat, answer_last, answer_table};

    // beat queue, head register and the entries behind it
    wire [WIDTH-1:0] head;
    reg [1:0] read_pointer;
    reg [1:0] write_pointer;
    reg [1:0] count;
    wire [3*WIDTH-1:0] entries;

    wire pop = wb_valid & wb_ready;
    wire head_free = !wb_valid | pop;
    wire buffer_empty = (count == 2'd0);
    wire buffer_push = answer_valid & !(buffer_empty & head_free);
    wire buffer_pop = head_free & !buffer_empty;
    wire [1:0] read_following = (read_pointer == LAST) ? 2'd0 : read_pointer + 2'd1;
    wire [1:0] write_following = (write_pointer == LAST) ? 2'd0 : write_pointer + 2'd1;

    generate
        for (e = 0; e < 3; e = e + 1) begin : entry
            localparam [1:0] INDEX = e;
            reg [WIDTH-1:0] beat;
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(buffer_push & (write_pointer == INDEX)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                beat <= arriving;
            end

            assign entries[WIDTH*e +: WIDTH] = beat;
        end
    endgenerate

    // The head is loaded in nine groups, the data and mask bits of each slice's lanes, which
    // leave by that slice's column, and the control fields. Each group keeps its own copy of the
    // queue state beside its part of the head, so that no select and no enable spans the south
    // strip.
    generate
        for (e = 0; e < 8; e = e + 1) begin : lane_group
            wire [131:0] part;

            lsu_writeback_group #(
                .SIZE(132)
            ) u_group (
                .clk(clk),
                .reset(reset),
                .unit_reset(unit_reset),
                .scan_en(scan_en),
                .wb_ready(wb_ready),
                .answer_valid(answer_valid),
                .arriving({arriving[49 + 128*e +: 128], arriving[4*e +: 4]}),
                .entries({entries[2*WIDTH + 49 + 128*e +: 128], entries[2*WIDTH + 4*e +: 4],
                          entries[WIDTH + 49 + 128*e +: 128], entries[WIDTH + 4*e +: 4],
                          entries[49 + 128*e +: 128], entries[4*e +: 4]}),
                .head(part)
            );

            assign head[49 + 128*e +: 128] = part[131:4];
            assign head[4*e +: 4] = part[3:0];
        end
    endgenerate

    lsu_writeback_group #(
        .SIZE(17)
    ) u_control_group (
        .clk(clk),
        .reset(reset),
        .unit_reset(unit_reset),
        .scan_en(scan_en),
        .wb_ready(wb_ready),
        .answer_valid(answer_valid),
        .arriving(arriving[48:32]),
        .entries({entries[2*WIDTH + 32 +: 17], entries[WIDTH + 32 +: 17], entries[32 +: 17]}),
        .head(head[48:32])
    );

    wire [5:0] head_id;

    assign {wb_data, head_id, wb_beat, wb_last, wb_tag, wb_mask} = head;

    // takes go out while every answer in flight has a place
    reg take_one;
    reg take_two;

    wire [3:0] held = {3'd0, wb_valid} + {2'd0, count} - {3'd0, pop};
    wire [3:0] claimed = held + {3'd0, wb_take} + {3'd0, take_one} + {3'd0, take_two};

    // wb_valid falls with the synchronized reset and rises only after the unit reset
    always @(posedge clk) begin
        if (reset | unit_reset) begin
            wb_valid <= 1'b0;
        end else if (head_free) begin
            wb_valid <= !buffer_empty | answer_valid;
        end
    end

    always @(posedge clk) begin
        if (unit_reset) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 2'd0;
            wb_take <= 1'b0;
            take_one <= 1'b0;
            take_two <= 1'b0;
            load_free <= 1'b0;
            load_free_id <= 6'd0;
        end else begin
            if (buffer_pop) begin
                read_pointer <= read_following;
            end
            if (buffer_push) begin
                write_pointer <= write_following;
            end
            count <= count + {1'b0, buffer_push} - {1'b0, buffer_pop};
            wb_take <= (claimed <= 4'd3);
            take_one <= wb_take;
            take_two <= take_one;
            load_free <= pop & wb_last;
            load_free_id <= head_id;
        end
    end

endmodule
