`include "lsu_config.vh"

module lsu_store_path #(
    parameter CONVERTERS = `LSU_CONVERTERS
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         reset,
    input  wire         issue_store,
    input  wire [5:0]   issue_id,
    input  wire [6:0]   issue_format,
    input  wire         stb_valid,
    input  wire [127:0] stb_data,
    output reg          stb_pop,
    output wire [5:0]   table_id,
    input  wire [23:0]  table_offsets,
    input  wire         table_write,
    input  wire [5:0]   table_write_id,
    input  wire [23:0]  table_write_offsets,
    output reg          stg_ready,
    output reg  [5:0]   stg_id,
    input  wire         sl_valid,
    input  wire         sl_last,
    input  wire [3:0]   sl_match,
    output reg  [511:0] sc_data,
    output reg  [63:0]  sc_mask
);

    // store data input register
    reg         beat_valid;
    reg [127:0] beat_data;
    wire        beat_clk;

    always @(posedge clk) begin
        if (reset)
            beat_valid <= 1'b0;
        else
            beat_valid <= stb_valid;
    end

    clock_gate u_beat_clock_gate (
        .clk(clk),
        .enable(stb_valid),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= stb_data;
    end

    // beat queue
    reg [2:0] beat_write;
    reg [2:0] beat_pop;
    reg [2:0] beat_start;
    wire [127:0] beat_entry [0:3];

    always @(posedge clk) begin
        if (reset)
            beat_write <= 3'd0;
        else if (beat_valid)
            beat_write <= beat_write + 3'd1;
    end

    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : beat_slot
            wire slot_clk;
            reg [127:0] slot_data;

            clock_gate u_slot_clock_gate (
                .clk(clk),
                .enable(beat_valid && (beat_write[1:0] == entry)),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_data <= beat_data;
            end

            assign beat_entry[entry] = slot_data;
        end
    endgenerate

    // stores in issue order
    reg [5:0] store_id [0:7];
    reg [6:0] store_format [0:7];
    reg [7:0] store_in_ram;
    reg [3:0] store_head;
    reg [3:0] store_pack;
    reg [3:0] store_tail;

    wire pack_pending = (store_pack != store_tail);
    wire head_pending = (store_head != store_tail);

    always @(posedge clk) begin
        if (issue_store) begin
            store_id[store_tail[2:0]] <= issue_id;
            store_format[store_tail[2:0]] <= issue_format;
        end
    end

    // packer, its format register follows the oldest unpacked store
    wire       pack_done;
    wire [5:0] pack_id = store_id[store_pack[2:0]];
    reg  [6:0] pack_format;

    // formats of the present and the following store, picked late by pack_done
    wire [3:0] pack_after = store_pack + 4'd1;
    wire [6:0] format_stay = (issue_store && (store_pack == store_tail)) ? issue_format : store_format[store_pack[2:0]];
    wire [6:0] format_advance = (issue_store && (pack_after == store_tail)) ? issue_format : store_format[pack_after[2:0]];
    wire [6:0] format_next = pack_done ? format_advance : format_stay;

    always @(posedge clk) begin
        pack_format <= format_next;
    end

    wire [2:0] pack_channels;
    wire [2:0] pack_registers;
    wire       pack_small;
    wire [2:0] pack_steps;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] pack_size_log2;
    wire       pack_reserved;
    wire [2:0] load_channels;
    wire [2:0] load_registers;
    wire       load_small;
    wire [2:0] load_steps;
    wire       load_reserved;
    /* verilator lint_on UNUSEDSIGNAL */

    lsu_format_decode u_pack_decode (
        .format(pack_format),
        .size_log2(pack_size_log2),
        .channels(pack_channels),
        .registers(pack_registers),
        .half_channels(pack_small),
        .steps(pack_steps),
        .reserved(pack_reserved)
    );

    reg [2:0] width_code;

    always @(*) begin
        if (pack_format[6:4] == 3'd5)
            width_code = 3'd3;
        else if (pack_format[6:4] == 3'd6)
            width_code = 3'd4;
        else if (pack_format[3:2] == 2'd0)
            width_code = 3'd0;
        else if (pack_format[3:2] == 2'd1)
            width_code = 3'd1;
        else
            width_code = 3'd2;
    end

    wire [3:0] channel_present = {pack_channels > 3'd3, pack_channels > 3'd2, pack_channels > 3'd1, pack_channels > 3'd0};

    reg  [1:0] pack_step;
    wire [4:0] step_first = pack_step * CONVERTERS;
    wire [4:0] step_last = step_first + CONVERTERS - 1;
    wire [2:0] register_first = pack_small ? step_first[3:1] : step_first[2:0];
    wire [4:0] register_limit = pack_small ? {1'b0, step_last[4:1]} : step_last;
    wire [4:0] register_last = (register_limit < {2'd0, pack_registers}) ? register_limit : {2'd0, pack_registers} - 5'd1;
    wire [2:0] beats_present = beat_write - beat_start;

    reg        packed_full;
    reg [5:0]  packed_id;
    reg [6:0]  packed_format;
    reg [2:0]  packed_entry;
    wire       packed_leave;

    // a first step waits until the packed register is free in the cycle after
    reg        packing_valid;
    reg        packing_last;
    wire       packed_free = (~packed_full | packed_leave) & ~(packing_valid & packing_last);

    wire pack_go = pack_pending & (register_last < {2'd0, beats_present}) & ((pack_step != 2'd0) | packed_free);
    assign pack_done = pack_go & ({1'b0, pack_step} == pack_steps - 3'd1);

    reg [1:0] step_next;
    reg [2:0] start_next;

    always @(*) begin
        if (reset) begin
            step_next = 2'd0;
            start_next = 3'd0;
        end else if (pack_done) begin
            step_next = 2'd0;
            start_next = beat_start + pack_registers;
        end else if (pack_go) begin
            step_next = pack_step + 2'd1;
            start_next = beat_start;
        end else begin
            step_next = pack_step;
            start_next = beat_start;
        end
    end

    always @(posedge clk) begin
        pack_step <= step_next;
        beat_start <= start_next;
    end

    // the beat select of the next step is decoded a cycle early, so the converters start from flops
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] stay_size_log2;
    wire [2:0] stay_channels;
    wire [2:0] stay_registers;
    wire [2:0] stay_steps;
    wire       stay_reserved;
    wire [2:0] advance_size_log2;
    wire [2:0] advance_channels;
    wire [2:0] advance_registers;
    wire [2:0] advance_steps;
    wire       advance_reserved;
    wire [1:0] go_step = pack_step + 2'd1;
    wire [4:0] go_first = go_step * CONVERTERS;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       stay_small;
    wire       advance_small;

    lsu_format_decode u_stay_decode (
        .format(format_stay),
        .size_log2(stay_size_log2),
        .channels(stay_channels),
        .registers(stay_registers),
        .half_channels(stay_small),
        .steps(stay_steps),
        .reserved(stay_reserved)
    );

    lsu_format_decode u_advance_decode (
        .format(format_advance),
        .size_log2(advance_size_log2),
        .channels(advance_channels),
        .registers(advance_registers),
        .half_channels(advance_small),
        .steps(advance_steps),
        .reserved(advance_reserved)
    );

    wire       next_small = pack_done ? advance_small : stay_small;
    wire [1:0] advance_start = beat_start[1:0] + pack_registers[1:0];
    wire [3:0] next_select [0:CONVERTERS-1];
    wire       next_upper [0:CONVERTERS-1];

    genvar slot;

    // candidates for no step, a further step and a new store, chosen by pack_go and pack_done
    generate
        for (slot = 0; slot < CONVERTERS; slot = slot + 1) begin : slot_select
            localparam integer SLOT = slot;
            wire [2:0] stay_channel = step_first[2:0] + SLOT[2:0];
            wire [2:0] go_channel = go_first[2:0] + SLOT[2:0];
            wire [2:0] advance_channel = SLOT[2:0];
            wire [1:0] stay_index = stay_small ? stay_channel[2:1] : stay_channel[1:0];
            wire [1:0] go_index = stay_small ? go_channel[2:1] : go_channel[1:0];
            wire [1:0] advance_index = advance_small ? advance_channel[2:1] : advance_channel[1:0];
            wire [3:0] stay_select = 4'b0001 << (beat_start[1:0] + stay_index);
            wire [3:0] go_select = 4'b0001 << (beat_start[1:0] + go_index);
            wire [3:0] advance_select = 4'b0001 << (advance_start + advance_index);

            assign next_select[slot] = pack_done ? advance_select : pack_go ? go_select : stay_select;
            assign next_upper[slot] = pack_done ? (advance_small & advance_channel[0]) :
                                      pack_go ? (stay_small & go_channel[0]) : (stay_small & stay_channel[0]);
        end
    endgenerate

    // beats that no later step reads leave one a cycle
    wire [2:0] beat_release = beat_start + (pack_pending ? register_first : 3'd0);
    wire       pop = (beat_pop != beat_release);

    always @(posedge clk) begin
        if (reset) begin
            beat_pop <= 3'd0;
            stb_pop <= 1'b0;
        end else begin
            if (pop)
                beat_pop <= beat_pop + 3'd1;
            stb_pop <= pop;
        end
    end

    // converter stage control
    reg [1:0] packing_step;
    reg [6:0] packing_format;
    reg [2:0] packing_width;
    reg [3:0] packing_present;
    reg [5:0] packing_id;
    reg [2:0] packing_entry;

    always @(posedge clk) begin
        if (reset) begin
            packing_valid <= 1'b0;
            packing_last <= 1'b0;
        end else begin
            packing_valid <= pack_go;
            packing_last <= pack_done;
        end
        if (pack_go) begin
            packing_step <= pack_step;
            packing_format <= pack_format;
            packing_width <= width_code;
            packing_present <= channel_present;
            packing_id <= pack_id;
            packing_entry <= store_pack[2:0];
        end
    end

    wire convert_clk;

    clock_gate u_convert_clock_gate (
        .clk(clk),
        .enable(pack_go),
        .test_enable(scan_en),
        .gated_clk(convert_clk)
    );

    // packed texel register
    wire [511:0] packed_next;
    reg  [511:0] packed_data;
    wire         packed_clk;

    clock_gate u_packed_clock_gate (
        .clk(clk),
        .enable(packing_valid),
        .test_enable(scan_en),
        .gated_clk(packed_clk)
    );

    always @(posedge packed_clk) begin
        packed_data <= packed_next;
    end

    genvar lane;
    genvar field;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_pack
            wire [31:0] raw [0:CONVERTERS-1];

            // each lane keeps its own format copy to limit the fanout into the converters
            reg [6:0] lane_format;
            reg       lane_small;

            (* keep *)
            always @(posedge clk) begin
                lane_format <= format_next;
                lane_small <= next_small;
            end

            for (slot = 0; slot < CONVERTERS; slot = slot + 1) begin : slot_pack
                localparam integer SLOT = slot;
                localparam integer STRIDE = CONVERTERS % 4;
                reg [3:0] beat_select;
                reg       upper_half;

                (* keep *)
                always @(posedge clk) begin
                    beat_select <= next_select[slot];
                    upper_half <= next_upper[slot];
                end

                wire [31:0] register_value = ({32{beat_select[0]}} & beat_entry[0][32*lane+31:32*lane])
                                           | ({32{beat_select[1]}} & beat_entry[1][32*lane+31:32*lane])
                                           | ({32{beat_select[2]}} & beat_entry[2][32*lane+31:32*lane])
                                           | ({32{beat_select[3]}} & beat_entry[3][32*lane+31:32*lane]);
                wire [31:0] operand = {lane_small ? 16'd0 : register_value[31:16], upper_half ? register_value[31:16] : register_value[15:0]};
                wire [1:0]  channel = pack_step * STRIDE[1:0] + SLOT[1:0];

                lsu_pack u_pack (
                    .clk(convert_clk),
                    .format(lane_format),
                    .channel(channel),
                    .value(operand),
                    .raw(raw[slot])
                );
            end

            // channel c lies at c times the channel spacing
            wire [127:0] placed [0:4];

            assign placed[0] = (packing_step == 2'd0) ? 128'd0 : packed_data[128*lane+127:128*lane];

            for (field = 0; field < 4; field = field + 1) begin : channel_place
                localparam integer STEP = field / CONVERTERS;
                wire [31:0] channel_raw = raw[field % CONVERTERS];
                wire        write = (packing_step == STEP[1:0]) & packing_present[field];
                reg [127:0] position;

                always @(*) begin
                    position = 128'd0;
                    case (packing_width)
                        3'd0: position[8*field+:8] = channel_raw[7:0];
                        3'd1: position[16*field+:16] = channel_raw[15:0];
                        3'd3: position[10*field+:10] = channel_raw[9:0];
                        3'd4: position[11*field+:11] = channel_raw[10:0];
                        default: position[32*field+:32] = channel_raw;
                    endcase
                end

                assign placed[field+1] = placed[field] | (write ? position : 128'd0);
            end

            assign packed_next[128*lane+127:128*lane] = placed[4];
        end
    endgenerate

    wire packing_done = packing_valid & packing_last;

    always @(posedge clk) begin
        if (reset) begin
            packed_full <= 1'b0;
        end else if (packing_done) begin
            packed_full <= 1'b1;
        end else if (packed_leave) begin
            packed_full <= 1'b0;
        end
        if (packing_done) begin
            packed_id <= packing_id;
            packed_format <= packing_format;
            packed_entry <= packing_entry;
        end
    end

    // staging register, filled from the packer or the store rams
    reg         stage_filling;
    reg         stage_claimed;
    reg [5:0]   fill_id;
    reg [6:0]   fill_format;
    reg [511:0] stage_data;
    reg [23:0]  stage_offsets;
    reg [2:0]   stage_size_log2;

    wire stage_free = ~stg_ready & ~stage_filling;

    // A store that goes straight from the packer into staging is reported with the packed
    // register, a cycle before its data reaches staging. The coalescer registers the report
    // once more, so the store's first line still finds its data in staging.
    wire claim = packing_done & stage_free & (packing_entry == store_head[2:0]);
    wire to_stage = stage_claimed | (packed_full & stage_free & (packed_entry == store_head[2:0]));
    wire fill = stage_free & head_pending & store_in_ram[store_head[2:0]];
    wire to_ram = packed_full & ~to_stage & ~fill;
    assign packed_leave = to_stage | to_ram;

    wire retire = sl_valid & sl_last;
    wire stage_load = to_stage | stage_filling;

    always @(posedge clk) begin
        if (reset) begin
            store_head <= 4'd0;
            store_pack <= 4'd0;
            store_tail <= 4'd0;
            store_in_ram <= 8'd0;
        end else begin
            if (retire)
                store_head <= store_head + 4'd1;
            if (pack_done)
                store_pack <= store_pack + 4'd1;
            if (issue_store)
                store_tail <= store_tail + 4'd1;
            if (to_ram)
                store_in_ram[packed_entry] <= 1'b1;
            if (issue_store)
                store_in_ram[store_tail[2:0]] <= 1'b0;
        end
    end

    wire [511:0] ram_data;

    lsu_ram_pair u_store_ram (
        .clk(clk),
        .test_enable(scan_en),
        .access(fill | to_ram),
        .write(to_ram),
        .address(fill ? store_id[store_head[2:0]] : packed_id),
        .write_data(packed_data),
        .read_data(ram_data)
    );

    always @(posedge clk) begin
        if (reset) begin
            stage_filling <= 1'b0;
            stage_claimed <= 1'b0;
        end else begin
            stage_filling <= fill;
            stage_claimed <= claim;
        end
        if (fill) begin
            fill_id <= store_id[store_head[2:0]];
            fill_format <= store_format[store_head[2:0]];
        end
    end

    // a fill and a packer move never meet, so the registered fill flag picks the source
    wire [5:0] load_id = stage_filling ? fill_id : packed_id;
    wire [6:0] load_format = stage_filling ? fill_format : packed_format;
    wire [2:0] load_size_log2;

    lsu_format_decode u_stage_decode (
        .format(load_format),
        .size_log2(load_size_log2),
        .channels(load_channels),
        .registers(load_registers),
        .half_channels(load_small),
        .steps(load_steps),
        .reserved(load_reserved)
    );

    assign table_id = load_id;

    // the offsets of a store packed before its address is known arrive by the table write
    wire load_bypass = table_write & (table_write_id == load_id);
    wire stage_update = stg_ready & table_write & (table_write_id == stg_id);

    always @(posedge clk) begin
        if (reset) begin
            stg_ready <= 1'b0;
            stg_id <= 6'd0;
        end else if (claim) begin
            stg_ready <= 1'b1;
            stg_id <= packing_id;
        end else if (stage_load) begin
            stg_ready <= 1'b1;
            stg_id <= load_id;
        end else if (retire) begin
            stg_ready <= 1'b0;
        end
        if (stage_load) begin
            stage_offsets <= load_bypass ? table_write_offsets : table_offsets;
            stage_size_log2 <= load_size_log2;
        end else if (stage_update) begin
            stage_offsets <= table_write_offsets;
        end
    end

    wire stage_clk;

    clock_gate u_stage_clock_gate (
        .clk(clk),
        .enable(stage_load),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_data <= stage_filling ? ram_data : packed_data;
    end

    // align and merge, the highest lane wins a byte
    wire [511:0] lane_data [0:3];
    wire [63:0]  lane_enable [0:3];

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_align
            lsu_align u_align (
                .texel(stage_data[128*lane+127:128*lane]),
                .offset(stage_offsets[6*lane+5:6*lane]),
                .size_log2(stage_size_log2),
                .data(lane_data[lane]),
                .byte_enable(lane_enable[lane])
            );
        end
    endgenerate

    // valid and reset act on the four match bits, ahead of their fanout
    wire [3:0]   line_match = sl_match & {4{sl_valid & ~reset}};
    wire [511:0] merge_data;
    wire [63:0]  merge_mask;

    genvar byte_index;

    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : byte_merge
            wire [3:0] take;

            assign take[0] = line_match[0] & lane_enable[0][byte_index];
            assign take[1] = line_match[1] & lane_enable[1][byte_index];
            assign take[2] = line_match[2] & lane_enable[2][byte_index];
            assign take[3] = line_match[3] & lane_enable[3][byte_index];

            assign merge_data[8*byte_index+7:8*byte_index] = take[3] ? lane_data[3][8*byte_index+7:8*byte_index] :
                                                             take[2] ? lane_data[2][8*byte_index+7:8*byte_index] :
                                                             take[1] ? lane_data[1][8*byte_index+7:8*byte_index] :
                                                             take[0] ? lane_data[0][8*byte_index+7:8*byte_index] : 8'd0;
            assign merge_mask[byte_index] = |take;
        end
    endgenerate

    // store contribution register, cleared in the cycle after a line
    reg  contribution_loaded;
    wire contribution_clk;

    always @(posedge clk) begin
        if (reset)
            contribution_loaded <= 1'b0;
        else
            contribution_loaded <= sl_valid;
    end

    clock_gate u_contribution_clock_gate (
        .clk(clk),
        .enable(sl_valid | contribution_loaded | reset),
        .test_enable(scan_en),
        .gated_clk(contribution_clk)
    );

    always @(posedge contribution_clk) begin
        sc_data <= merge_data;
        sc_mask <= merge_mask;
    end

endmodule
