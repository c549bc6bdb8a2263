module lsu_coalescer (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          request_valid,
    input  wire [5:0]    request_id,
    input  wire          request_store,
    input  wire [6:0]    request_format,
    input  wire [31:0]   request_mask,
    input  wire [1087:0] lane_lines,
    input  wire          passed,
    input  wire          stg_ready,
    input  wire [5:0]    stg_id,
    input  wire [2:0]    l1_occupancy,
    input  wire [5:0]    outstanding_count,
    output reg           line_valid,
    output reg           line_l1,
    output reg           line_store,
    output reg           line_last,
    output reg  [5:0]    line_id,
    output reg  [6:0]    line_format,
    output reg  [33:0]   line_address,
    output reg  [31:0]   line_match,
    output reg           sl_valid,
    output reg           sl_last,
    output reg  [31:0]   sl_match,
    output wire          credit_return,
    output wire          empty_store_free,
    output wire [5:0]    empty_store_free_id
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    localparam DEPTH = 5;
    localparam INFO = 46;
    localparam LINES = 1088;

    // request fields delayed to meet the slice line addresses in cycle 5
    reg valid_two;
    reg valid_three;
    reg valid_four;
    reg valid_five;
    reg [INFO-1:0] info_two;
    reg [INFO-1:0] info_three;
    reg [INFO-1:0] info_four;
    reg [INFO-1:0] info_five;

    wire [INFO-1:0] info_one = {request_id, request_store, request_format, request_mask};

    always @(posedge clk) begin
        if (unit_reset) begin
            valid_two <= 1'b0;
            valid_three <= 1'b0;
            valid_four <= 1'b0;
            valid_five <= 1'b0;
        end else begin
            valid_two <= request_valid;
            valid_three <= valid_two;
            valid_four <= valid_three;
            valid_five <= valid_four;
        end
    end

    wire two_clk;
    wire three_clk;
    wire four_clk;
    wire five_clk;

    clock_gate u_two_gate (
        .clk(clk),
        .enable(request_valid),
        .test_enable(scan_en),
        .gated_clk(two_clk)
    );

    clock_gate u_three_gate (
        .clk(clk),
        .enable(valid_two),
        .test_enable(scan_en),
        .gated_clk(three_clk)
    );

    clock_gate u_four_gate (
        .clk(clk),
        .enable(valid_three),
        .test_enable(scan_en),
        .gated_clk(four_clk)
    );

    clock_gate u_five_gate (
        .clk(clk),
        .enable(valid_four),
        .test_enable(scan_en),
        .gated_clk(five_clk)
    );

    always @(posedge two_clk) begin
        info_two <= info_one;
    end

    always @(posedge three_clk) begin
        info_three <= info_two;
    end

    always @(posedge four_clk) begin
        info_four <= info_three;
    end

    always @(posedge five_clk) begin
        info_five <= info_four;
    end

    // head register and the entries behind it
    // The head keeps its own copy of the lane lines, so that the line loop reads no queue entry
    // and no queue select.
    reg head_valid;
    reg [31:0] unserved;
    wire [LINES-1:0] lanes;
    reg [13:0] head_fields;
    reg [DEPTH-1:0] read_select;
    reg [DEPTH-1:0] write_select;
    reg [2:0] count;
    reg [2:0] passed_count;
    wire [DEPTH*32-1:0] entry_masks;
    wire [DEPTH*LINES-1:0] entry_lines;
    wire [DEPTH*14-1:0] entry_fields;

    wire emit;
    wire done;
    wire [31:0] remaining;

    wire head_free = !head_valid | done;
    wire buffer_empty = (count == 3'd0);
    wire buffer_push = valid_five & !(buffer_empty & head_free);
    wire buffer_pop = head_free & !buffer_empty;
    wire head_load = head_free & (valid_five | !buffer_empty);

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            reg [31:0] mask;
            reg [LINES-1:0] lines;
            reg [13:0] fields;
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(buffer_push & write_select[e]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                mask <= info_five[31:0];
                lines <= lane_lines;
                fields <= info_five[INFO-1:32];
            end

            assign entry_masks[32*e +: 32] = mask;
            assign entry_lines[LINES*e +: LINES] = lines;
            assign entry_fields[14*e +: 14] = fields;
        end
    endgenerate

    // oldest entry
    reg [31:0] oldest_mask;
    reg [LINES-1:0] oldest_lines;
    reg [13:0] oldest_fields;
    integer i;

    always @(*) begin
        oldest_mask = 32'd0;
        oldest_lines = {LINES{1'b0}};
        oldest_fields = 14'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            oldest_mask = oldest_mask | ({32{read_select[i]}} & entry_masks[32*i +: 32]);
            oldest_lines = oldest_lines | ({LINES{read_select[i]}} & entry_lines[LINES*i +: LINES]);
            oldest_fields = oldest_fields | ({14{read_select[i]}} & entry_fields[14*i +: 14]);
        end
    end

    // head load, one gate for the lines of each slice
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : head_lines
            reg [135:0] lines;
            wire lines_clk;

            clock_gate u_lines_gate (
                .clk(clk),
                .enable(head_load),
                .test_enable(scan_en),
                .gated_clk(lines_clk)
            );

            always @(posedge lines_clk) begin
                lines <= buffer_empty ? lane_lines[136*s +: 136] : oldest_lines[136*s +: 136];
            end

            assign lanes[136*s +: 136] = lines;
        end
    endgenerate

    wire fields_clk;
    wire unserved_clk;

    clock_gate u_fields_gate (
        .clk(clk),
        .enable(head_load),
        .test_enable(scan_en),
        .gated_clk(fields_clk)
    );

    clock_gate u_unserved_gate (
        .clk(clk),
        .enable(head_load | emit),
        .test_enable(scan_en),
        .gated_clk(unserved_clk)
    );

    always @(posedge fields_clk) begin
        head_fields <= buffer_empty ? info_five[INFO-1:32] : oldest_fields;
    end

    always @(posedge unserved_clk) begin
        if (head_load) begin
            unserved <= buffer_empty ? info_five[31:0] : oldest_mask;
        end else begin
            unserved <= remaining;
        end
    end

    wire [5:0] head_id = head_fields[13:8];
    wire head_store = head_fields[7];
    wire [6:0] head_format = head_fields[6:0];

    // leader: lowest unserved lane, as a tree of 2:1 muxes
    reg [15:0] any_one;
    reg [7:0] any_two;
    reg [3:0] any_three;
    reg [1:0] any_four;
    reg [16*34-1:0] line_one;
    reg [8*34-1:0] line_two;
    reg [4*34-1:0] line_three;
    reg [2*34-1:0] line_four;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            any_one[i] = unserved[2*i] | unserved[2*i+1];
            line_one[34*i +: 34] = unserved[2*i] ? lanes[68*i +: 34] : lanes[68*i+34 +: 34];
        end
        for (i = 0; i < 8; i = i + 1) begin
            any_two[i] = any_one[2*i] | any_one[2*i+1];
            line_two[34*i +: 34] = any_one[2*i] ? line_one[68*i +: 34] : line_one[68*i+34 +: 34];
        end
        for (i = 0; i < 4; i = i + 1) begin
            any_three[i] = any_two[2*i] | any_two[2*i+1];
            line_three[34*i +: 34] = any_two[2*i] ? line_two[68*i +: 34] : line_two[68*i+34 +: 34];
        end
        for (i = 0; i < 2; i = i + 1) begin
            any_four[i] = any_three[2*i] | any_three[2*i+1];
            line_four[34*i +: 34] = any_three[2*i] ? line_three[68*i +: 34] : line_three[68*i+34 +: 34];
        end
    end

    wire any_lane = any_four[0] | any_four[1];
    wire [33:0] leader = any_four[0] ? line_four[33:0] : line_four[67:34];

    // lane match
    reg [31:0] same_line;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            same_line[i] = (lanes[34*i +: 34] == leader);
        end
    end

    wire [31:0] match = unserved & same_line;
    assign remaining = unserved & ~same_line;
    wire last = (remaining == 32'd0);

    // room for every line in flight
    wire line_to_l1 = line_valid & line_l1;
    wire line_to_outstanding = line_valid & (line_l1 | !line_store);
    wire [3:0] l1_claimed = {1'b0, l1_occupancy} + {3'd0, line_to_l1};
    wire [6:0] outstanding_claimed = {1'b0, outstanding_count} + {6'd0, line_to_outstanding};
    wire l1_room = (l1_claimed <= 4'd4);
    wire outstanding_room = (outstanding_claimed <= 7'd31);
    wire store_ready = stg_ready & (stg_id == head_id);

    // The check is one cycle behind the lane lines, so a request checked in this cycle may start.
    wire checked = (passed_count != 3'd0) | passed;

    assign emit = head_valid & checked & (!head_store | store_ready) & l1_room & outstanding_room;
    assign done = emit & last;

    always @(posedge clk) begin
        if (unit_reset) begin
            head_valid <= 1'b0;
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= 3'd0;
            passed_count <= 3'd0;
        end else begin
            if (head_free) begin
                head_valid <= !buffer_empty | valid_five;
            end
            if (buffer_pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            if (buffer_push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            count <= count + {2'd0, buffer_push} - {2'd0, buffer_pop};
            passed_count <= passed_count + {2'd0, passed} - {2'd0, done};
        end
    end

    // line register, cycle 7
    wire line_clk;

    clock_gate u_line_gate (
        .clk(clk),
        .enable(emit),
        .test_enable(scan_en),
        .gated_clk(line_clk)
    );

    always @(posedge line_clk) begin
        line_l1 <= any_lane;
        line_store <= head_store;
        line_last <= last;
        line_id <= head_id;
        line_format <= head_format;
        line_address <= leader;
        line_match <= match;
    end

    wire emit_store = emit & head_store;

    always @(posedge clk) begin
        if (unit_reset) begin
            line_valid <= 1'b0;
            sl_valid <= 1'b0;
            sl_last <= 1'b0;
            sl_match <= 32'd0;
        end else begin
            line_valid <= emit;
            sl_valid <= emit_store;
            sl_last <= emit_store & last;
            sl_match <= {32{emit_store}} & match;
        end
    end

    assign credit_return = line_valid & line_last;
    assign empty_store_free = line_valid & line_store & !line_l1;
    assign empty_store_free_id = line_id;

endmodule
