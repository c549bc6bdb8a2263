`include "lsu_config.vh"

module lsu_load_path #(
    parameter CONVERTERS = `LSU_CONVERTERS
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         reset,
    input  wire         rel_valid,
    input  wire         rel_last,
    input  wire [5:0]   rel_id,
    input  wire [6:0]   rel_format,
    input  wire [3:0]   rel_match,
    input  wire [511:0] rel_data,
    output wire [5:0]   table_id,
    input  wire [23:0]  table_offsets,
    output reg          staging_full,
    output reg  [5:0]   staging_id,
    output reg  [1:0]   staging_last_beat,
    output wire [511:0] staging_data
);

    // release input register
    reg         release_valid;
    reg         release_last;
    reg [5:0]   release_id;
    reg [6:0]   release_format;
    reg [3:0]   release_match;
    reg [511:0] release_data;
    wire        release_clk;

    always @(posedge clk) begin
        if (reset)
            release_valid <= 1'b0;
        else
            release_valid <= rel_valid;
        release_last <= rel_last;
        release_id <= rel_id;
        release_format <= rel_format;
        release_match <= rel_match;
    end

    clock_gate u_release_clock_gate (
        .clk(clk),
        .enable(rel_valid),
        .test_enable(scan_en),
        .gated_clk(release_clk)
    );

    always @(posedge release_clk) begin
        release_data <= rel_data;
    end

    assign table_id = release_id;

    wire [2:0] release_size_log2;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] release_channels;
    wire [2:0] release_registers;
    wire       release_small;
    wire [2:0] release_steps;
    wire       release_reserved;
    wire [2:0] convert_size_log2;
    wire       convert_reserved;
    wire [2:0] convert_registers;
    /* verilator lint_on UNUSEDSIGNAL */

    lsu_format_decode u_release_decode (
        .format(release_format),
        .size_log2(release_size_log2),
        .channels(release_channels),
        .registers(release_registers),
        .half_channels(release_small),
        .steps(release_steps),
        .reserved(release_reserved)
    );

    // extraction register, the offsets are read a cycle ahead of the shifter
    reg         extract_valid;
    reg         extract_last;
    reg [5:0]   extract_id;
    reg [6:0]   extract_format;
    reg [2:0]   extract_size_log2;
    reg [3:0]   extract_match;
    reg [23:0]  extract_offsets;
    reg [511:0] extract_data;
    wire        extract_clk;

    always @(posedge clk) begin
        if (reset)
            extract_valid <= 1'b0;
        else
            extract_valid <= release_valid;
        extract_last <= release_last;
        extract_id <= release_id;
        extract_format <= release_format;
        extract_size_log2 <= release_size_log2;
        extract_match <= release_match;
    end

    clock_gate u_extract_clock_gate (
        .clk(clk),
        .enable(release_valid),
        .test_enable(scan_en),
        .gated_clk(extract_clk)
    );

    always @(posedge extract_clk) begin
        extract_offsets <= table_offsets;
        extract_data <= release_data;
    end

    wire final_line = extract_valid & extract_last;

    // conversion spacing
    wire [2:0] extract_steps;
    wire [2:0] extract_registers;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] extract_decode_size_log2;
    wire [2:0] extract_channels;
    wire       extract_small;
    wire       extract_reserved;
    /* verilator lint_on UNUSEDSIGNAL */

    lsu_format_decode u_extract_decode (
        .format(extract_format),
        .size_log2(extract_decode_size_log2),
        .channels(extract_channels),
        .registers(extract_registers),
        .half_channels(extract_small),
        .steps(extract_steps),
        .reserved(extract_reserved)
    );

    // A load whose conversion would reach staging before the previous load's beats have left
    // the holding register waits first, so that staging goes straight to the holding register.
    // The release spacing at the top follows the same span, so the next last line never
    // arrives before this load's steps are done.
    reg [2:0] line_elapsed;
    reg [2:0] previous_span;
    reg [2:0] previous_registers;

    wire [3:0] carried_span = {1'b0, previous_span} + {1'b0, previous_registers};
    wire [2:0] carried_left = carried_span[2:0] - line_elapsed;
    wire       convert_late = carried_span > {1'b0, line_elapsed} + {1'b0, extract_steps};
    wire [2:0] span = convert_late ? carried_left : extract_steps;

    always @(posedge clk) begin
        if (reset) begin
            line_elapsed <= 3'd7;
            previous_span <= 3'd0;
            previous_registers <= 3'd0;
        end else if (final_line) begin
            line_elapsed <= 3'd1;
            previous_span <= span;
            previous_registers <= extract_registers;
        end else if (line_elapsed != 3'd7) begin
            line_elapsed <= line_elapsed + 3'd1;
        end
    end

    // conversion control
    reg       convert_active;
    reg [1:0] convert_step;
    reg [2:0] convert_wait;
    reg [6:0] convert_format;
    reg [5:0] convert_id;

    wire [2:0] convert_channels;
    wire       convert_small;
    wire [2:0] convert_steps;

    lsu_format_decode u_convert_decode (
        .format(convert_format),
        .size_log2(convert_size_log2),
        .channels(convert_channels),
        .registers(convert_registers),
        .half_channels(convert_small),
        .steps(convert_steps),
        .reserved(convert_reserved)
    );

    wire [3:0] channel_present = {convert_channels > 3'd3, convert_channels > 3'd2, convert_channels > 3'd1, convert_channels > 3'd0};

    wire convert_done = convert_active & ({1'b0, convert_step} == convert_steps - 3'd1);

    // channel spacing in the texel: 8, 16, 32, 10 (RGB10A2) or 11 (R11G11B10)
    reg [2:0] width_code;

    always @(*) begin
        if (convert_format[6:4] == 3'd5)
            width_code = 3'd3;
        else if (convert_format[6:4] == 3'd6)
            width_code = 3'd4;
        else if (convert_format[3:2] == 2'd0)
            width_code = 3'd0;
        else if (convert_format[3:2] == 2'd1)
            width_code = 3'd1;
        else
            width_code = 3'd2;
    end

    reg [31:0] channel_mask;

    always @(*) begin
        case (width_code)
            3'd0: channel_mask = 32'h0000_00ff;
            3'd1: channel_mask = 32'h0000_ffff;
            3'd3: channel_mask = 32'h0000_03ff;
            3'd4: channel_mask = 32'h0000_07ff;
            default: channel_mask = 32'hffff_ffff;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            convert_active <= 1'b0;
            convert_step <= 2'd0;
            convert_wait <= 3'd0;
        end else if (final_line) begin
            convert_active <= ~convert_late;
            convert_step <= 2'd0;
            convert_wait <= span - extract_steps;
        end else if (convert_wait != 3'd0) begin
            convert_active <= (convert_wait == 3'd1);
            convert_wait <= convert_wait - 3'd1;
        end else if (convert_done) begin
            convert_active <= 1'b0;
            convert_step <= 2'd0;
        end else if (convert_active) begin
            convert_step <= convert_step + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (final_line) begin
            convert_format <= extract_format;
            convert_id <= extract_id;
        end
    end

    // converter input register, so the converters run from flops
    reg       unpack_valid;
    reg       unpack_last;
    reg [1:0] unpack_step;
    reg [5:0] unpack_id;
    reg [1:0] unpack_last_beat;
    reg       unpack_small;
    reg [3:0] unpack_present;

    always @(posedge clk) begin
        if (reset) begin
            unpack_valid <= 1'b0;
            unpack_last <= 1'b0;
        end else begin
            unpack_valid <= convert_active;
            unpack_last <= convert_done;
        end
        if (convert_active) begin
            unpack_step <= convert_step;
            unpack_id <= convert_id;
            unpack_last_beat <= convert_registers[1:0] - 2'd1;
            unpack_small <= convert_small;
            unpack_present <= channel_present;
        end
    end

    // converter stage register
    reg       result_valid;
    reg       result_last;
    reg [1:0] result_step;
    reg [5:0] result_id;
    reg [1:0] result_last_beat;
    reg       result_small;
    reg [3:0] result_present;

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_last <= 1'b0;
        end else begin
            result_valid <= unpack_valid;
            result_last <= unpack_last;
        end
        if (unpack_valid) begin
            result_step <= unpack_step;
            result_id <= unpack_id;
            result_last_beat <= unpack_last_beat;
            result_small <= unpack_small;
            result_present <= unpack_present;
        end
    end

    // staging status
    always @(posedge clk) begin
        if (reset)
            staging_full <= 1'b0;
        else
            staging_full <= result_last;
        if (result_last) begin
            staging_id <= result_id;
            staging_last_beat <= result_last_beat;
        end
    end

    wire convert_clk;

    clock_gate u_convert_clock_gate (
        .clk(clk),
        .enable(final_line | convert_active),
        .test_enable(scan_en),
        .gated_clk(convert_clk)
    );

    wire operand_clk;

    clock_gate u_operand_clock_gate (
        .clk(clk),
        .enable(convert_active),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    wire result_clk;

    clock_gate u_result_clock_gate (
        .clk(clk),
        .enable(unpack_valid),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    wire staging_clk;

    clock_gate u_staging_clock_gate (
        .clk(clk),
        .enable(result_valid),
        .test_enable(scan_en),
        .gated_clk(staging_clk)
    );

    genvar lane;
    genvar slot;
    genvar field;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_path
            wire [127:0] extracted;

            lsu_extract u_extract (
                .line(extract_data),
                .offset(extract_offsets[6*lane+5:6*lane]),
                .size_log2(extract_size_log2),
                .texel(extracted)
            );

            // raw texel of a load with more lines to come
            wire   raw_load = extract_valid & extract_match[lane] & ~extract_last;
            wire   raw_clk;
            reg [127:0] raw;
            reg    captured;

            clock_gate u_raw_clock_gate (
                .clk(clk),
                .enable(raw_load),
                .test_enable(scan_en),
                .gated_clk(raw_clk)
            );

            always @(posedge raw_clk) begin
                raw <= extracted;
            end

            always @(posedge clk) begin
                if (reset || final_line)
                    captured <= 1'b0;
                else if (raw_load)
                    captured <= 1'b1;
            end

            // conversion register, shifted down one step of channels per cycle
            reg [127:0] texel;
            reg [127:0] texel_next;

            always @(*) begin
                case (width_code)
                    3'd0: texel_next = texel >> (8 * CONVERTERS);
                    3'd1: texel_next = texel >> (16 * CONVERTERS);
                    3'd3: texel_next = texel >> (10 * CONVERTERS);
                    3'd4: texel_next = texel >> (11 * CONVERTERS);
                    default: texel_next = texel >> (32 * CONVERTERS);
                endcase
            end

            always @(posedge convert_clk) begin
                if (final_line)
                    texel <= extract_match[lane] ? extracted : raw;
                else
                    texel <= texel_next;
            end

            reg lane_valid;

            always @(posedge clk) begin
                if (final_line)
                    lane_valid <= extract_match[lane] | captured;
            end

            reg unpack_lane_valid;
            reg result_lane_valid;

            always @(posedge clk) begin
                if (convert_active)
                    unpack_lane_valid <= lane_valid;
                if (unpack_valid)
                    result_lane_valid <= unpack_lane_valid;
            end

            // each lane keeps its own format copy to limit the fanout into the converters
            reg [6:0] unpack_format;

            (* keep *)
            always @(posedge clk) begin
                if (convert_active)
                    unpack_format <= convert_format;
            end

            // converters
            wire [31:0] value [0:CONVERTERS-1];

            for (slot = 0; slot < CONVERTERS; slot = slot + 1) begin : slot_path
                reg [31:0] slot_raw;

                always @(*) begin
                    case (width_code)
                        3'd0: slot_raw = texel[8*slot+:32];
                        3'd1: slot_raw = texel[16*slot+:32];
                        3'd3: slot_raw = texel[10*slot+:32];
                        3'd4: slot_raw = texel[11*slot+:32];
                        default: slot_raw = texel[32*slot+:32];
                    endcase
                end

                localparam integer STRIDE = CONVERTERS % 4;
                localparam integer SLOT = slot % 4;
                wire [1:0] channel_index = unpack_step * STRIDE[1:0] + SLOT[1:0];
                reg [31:0] operand;

                always @(posedge operand_clk) begin
                    operand <= slot_raw & channel_mask;
                end

                lsu_unpack u_unpack (
                    .clk(result_clk),
                    .format(unpack_format),
                    .channel(channel_index),
                    .raw(operand),
                    .value(value[slot])
                );
            end

            // staging fields of 16 bits, small channel c in field c, wide channel c in fields 2c and 2c+1
            for (field = 0; field < 8; field = field + 1) begin : field_path
                localparam [2:0] SMALL_STEP = field / CONVERTERS;
                localparam [2:0] WIDE_STEP = field / 2 / CONVERTERS;
                wire small_present = (field < 4) ? result_present[field % 4] : 1'b0;
                wire small_write = result_small & ({1'b0, result_step} == SMALL_STEP) & small_present;
                wire wide_write = ~result_small & ({1'b0, result_step} == WIDE_STEP) & result_present[field / 2];
                wire [15:0] small_value = value[field % CONVERTERS][15:0];
                wire [15:0] wide_value = value[(field / 2) % CONVERTERS][16*(field%2)+15:16*(field%2)];
                wire [15:0] field_value = result_small ? small_value : wide_value;
                reg  [15:0] staging_field;

                always @(posedge staging_clk) begin
                    if (small_write || wide_write)
                        staging_field <= result_lane_valid ? field_value : 16'd0;
                    else if (result_step == 2'd0)
                        staging_field <= 16'd0;
                end

                assign staging_data[128*lane+16*field+15:128*lane+16*field] = staging_field;
            end
        end
    endgenerate

endmodule
