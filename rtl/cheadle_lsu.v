module cheadle_lsu (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          reg_clk,
    input  wire          reg_rst_n,
    input  wire          scan_en,
    // the top's own chains are stitched at scan insertion
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [140:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [140:0]  scan_out,
    input  wire          iss_valid,
    output wire          iss_ready,
    input  wire          iss_store,
    input  wire [7:0]    iss_tag,
    input  wire [31:0]   iss_mask,
    input  wire [511:0]  iss_x,
    input  wire [511:0]  iss_y,
    input  wire [15:0]   iss_layer,
    input  wire [39:0]   iss_desc_base,
    input  wire [19:0]   iss_desc_pitch,
    input  wire [15:0]   iss_desc_width,
    input  wire [15:0]   iss_desc_height,
    input  wire [31:0]   iss_desc_layer_stride,
    input  wire [6:0]    iss_desc_format,
    input  wire [1:0]    iss_desc_tiling,
    input  wire          st_valid,
    output wire          st_ready,
    input  wire [1023:0] st_data,
    output wire          wb_valid,
    input  wire          wb_ready,
    output wire [1023:0] wb_data,
    output wire [7:0]    wb_tag,
    output wire [1:0]    wb_beat,
    output wire          wb_last,
    output wire [31:0]   wb_mask,
    output wire          l1_req_valid,
    input  wire          l1_req_ready,
    output wire [33:0]   l1_req_addr,
    output wire          l1_req_write,
    output wire [4:0]    l1_req_tag,
    output wire [511:0]  l1_req_data,
    output wire [63:0]   l1_req_mask,
    input  wire          l1_rsp_valid,
    output wire          l1_rsp_ready,
    input  wire [511:0]  l1_rsp_data,
    // answers arrive in request order, so the outstanding queue knows each one
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]    l1_rsp_tag,
    input  wire          l1_rsp_write,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          cfg_req,
    output wire          cfg_ack,
    input  wire          cfg_write,
    input  wire [3:0]    cfg_addr,
    input  wire [31:0]   cfg_wdata,
    output wire [31:0]   cfg_rdata,
    input  wire [527:0]  tex_in,
    output wire [527:0]  tex_out
);

    // resets, each pin synchronized into both clocks
    wire core_rst_n;
    wire register_rst_n_clk;
    wire core_rst_n_reg;
    wire register_rst_n_reg;

    lsu_reset u_reset (
        .clk(clk),
        .reg_clk(reg_clk),
        .rst_n(rst_n),
        .reg_rst_n(reg_rst_n),
        .core_rst_n_clk(core_rst_n),
        .reg_rst_n_clk(register_rst_n_clk),
        .core_rst_n_reg(core_rst_n_reg),
        .reg_rst_n_reg(register_rst_n_reg)
    );

    // One synchronizer output resets the whole core, the L1 end's units included: a second
    // flop on its first stage could resolve a metastable value one cycle apart from it.
    wire core_reset = !core_rst_n;

    // issue register, ids and credits
    wire hold;
    wire credit_return;
    wire load_free;
    wire [5:0] load_free_id;
    wire store_free;
    wire [5:0] store_free_id;
    wire empty_store_free;
    wire [5:0] empty_store_free_id;
    wire request_valid;
    wire [5:0] request_id;
    wire request_store;
    wire [7:0] request_tag;
    wire [31:0] request_mask;
    wire [31:0] request_lanes;
    wire request_surface_empty;
    wire [3:0] column_active;
    wire [511:0] request_x;
    wire [511:0] request_y;
    wire [15:0] request_layer;
    wire [33:0] request_base;
    wire [15:0] request_pitch;
    wire [15:0] request_width;
    wire [15:0] request_height;
    wire [25:0] request_stride;
    wire [6:0] request_format;
    wire [1:0] request_tiling;
    wire [207:0] request_pair_x_low;
    wire [207:0] request_pair_x_high;
    wire [207:0] request_pair_y_low;
    wire [207:0] request_pair_y_high;
    wire idle;

    lsu_issue u_issue (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .hold(hold),
        .iss_valid(iss_valid),
        .iss_ready(iss_ready),
        .iss_store(iss_store),
        .iss_tag(iss_tag),
        .iss_mask(iss_mask),
        .iss_x(iss_x),
        .iss_y(iss_y),
        .iss_layer(iss_layer),
        .iss_desc_base(iss_desc_base),
        .iss_desc_pitch(iss_desc_pitch),
        .iss_desc_layer_stride(iss_desc_layer_stride),
        .iss_desc_width(iss_desc_width),
        .iss_desc_height(iss_desc_height),
        .iss_desc_format(iss_desc_format),
        .iss_desc_tiling(iss_desc_tiling),
        .credit_return(credit_return),
        .load_free(load_free),
        .load_free_id(load_free_id),
        .store_free(store_free),
        .store_free_id(store_free_id),
        .empty_store_free(empty_store_free),
        .empty_store_free_id(empty_store_free_id),
        .request_valid(request_valid),
        .request_id(request_id),
        .request_store(request_store),
        .request_tag(request_tag),
        .request_mask(request_mask),
        .request_lanes(request_lanes),
        .request_surface_empty(request_surface_empty),
        .column_active(column_active),
        .request_x(request_x),
        .request_y(request_y),
        .request_layer(request_layer),
        .request_base(request_base),
        .request_pitch(request_pitch),
        .request_width(request_width),
        .request_height(request_height),
        .request_stride(request_stride),
        .request_format(request_format),
        .request_tiling(request_tiling),
        .request_pair_x_low(request_pair_x_low),
        .request_pair_x_high(request_pair_x_high),
        .request_pair_y_low(request_pair_y_low),
        .request_pair_y_high(request_pair_y_high),
        .idle(idle)
    );

    // tile rectangle, partial bounds above each column
    wire [51:0] column_x_low;
    wire [51:0] column_x_high;
    wire [51:0] column_y_low;
    wire [51:0] column_y_high;

    lsu_column_bounds u_column_bounds_0 (
        .clk(clk),
        .scan_en(scan_en),
        .valid(request_valid),
        .pair_x_low({request_pair_x_low[129:104], request_pair_x_low[25:0]}),
        .pair_x_high({request_pair_x_high[129:104], request_pair_x_high[25:0]}),
        .pair_y_low({request_pair_y_low[129:104], request_pair_y_low[25:0]}),
        .pair_y_high({request_pair_y_high[129:104], request_pair_y_high[25:0]}),
        .x_low(column_x_low[12:0]),
        .x_high(column_x_high[12:0]),
        .y_low(column_y_low[12:0]),
        .y_high(column_y_high[12:0])
    );

    lsu_column_bounds u_column_bounds_1 (
        .clk(clk),
        .scan_en(scan_en),
        .valid(request_valid),
        .pair_x_low({request_pair_x_low[155:130], request_pair_x_low[51:26]}),
        .pair_x_high({request_pair_x_high[155:130], request_pair_x_high[51:26]}),
        .pair_y_low({request_pair_y_low[155:130], request_pair_y_low[51:26]}),
        .pair_y_high({request_pair_y_high[155:130], request_pair_y_high[51:26]}),
        .x_low(column_x_low[25:13]),
        .x_high(column_x_high[25:13]),
        .y_low(column_y_low[25:13]),
        .y_high(column_y_high[25:13])
    );

    lsu_column_bounds u_column_bounds_2 (
        .clk(clk),
        .scan_en(scan_en),
        .valid(request_valid),
        .pair_x_low({request_pair_x_low[181:156], request_pair_x_low[77:52]}),
        .pair_x_high({request_pair_x_high[181:156], request_pair_x_high[77:52]}),
        .pair_y_low({request_pair_y_low[181:156], request_pair_y_low[77:52]}),
        .pair_y_high({request_pair_y_high[181:156], request_pair_y_high[77:52]}),
        .x_low(column_x_low[38:26]),
        .x_high(column_x_high[38:26]),
        .y_low(column_y_low[38:26]),
        .y_high(column_y_high[38:26])
    );

    lsu_column_bounds u_column_bounds_3 (
        .clk(clk),
        .scan_en(scan_en),
        .valid(request_valid),
        .pair_x_low({request_pair_x_low[207:182], request_pair_x_low[103:78]}),
        .pair_x_high({request_pair_x_high[207:182], request_pair_x_high[103:78]}),
        .pair_y_low({request_pair_y_low[207:182], request_pair_y_low[103:78]}),
        .pair_y_high({request_pair_y_high[207:182], request_pair_y_high[103:78]}),
        .x_low(column_x_low[51:39]),
        .x_high(column_x_high[51:39]),
        .y_low(column_y_low[51:39]),
        .y_high(column_y_high[51:39])
    );

    wire [12:0] rect_x_low;
    wire [12:0] rect_x_high;
    wire [12:0] rect_y_low;
    wire [12:0] rect_y_high;

    lsu_rectangle u_rectangle (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .request_valid(request_valid),
        .request_width(request_width),
        .request_height(request_height),
        .column_x_low(column_x_low),
        .column_x_high(column_x_high),
        .column_y_low(column_y_low),
        .column_y_high(column_y_high),
        .x_low(rect_x_low),
        .x_high(rect_x_high),
        .y_low(rect_y_low),
        .y_high(rect_y_high)
    );

    // layer base for the slices
    wire [33:0] layer_base;

    lsu_layer_offset u_layer_offset (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .request_valid(request_valid),
        .request_layer(request_layer),
        .request_stride(request_stride),
        .request_base(request_base),
        .layer_base(layer_base)
    );

    // request queue and scoreboard
    wire scoreboard_pop;
    wire scoreboard_passed;
    wire scoreboard_stalled;
    wire [4:0] pending_stores;
    wire scoreboard_store_done;
    wire [152:0] next_fields;
    wire head_valid;
    wire [5:0] head_id;
    wire head_store;
    wire head_empty;
    wire [33:0] head_base;
    wire [15:0] head_layer;
    wire [6:0] head_format;
    wire [15:0] head_pitch;
    wire [1:0] head_tiling;
    wire [25:0] head_stride;
    wire [12:0] head_x_low;
    wire [12:0] head_x_high;
    wire [12:0] head_y_low;
    wire [12:0] head_y_high;

    lsu_request_queue u_request_queue (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .request_valid(request_valid),
        .request_id(request_id),
        .request_store(request_store),
        .request_surface_empty(request_surface_empty),
        .column_active(column_active),
        .request_base(request_base),
        .request_layer(request_layer),
        .request_format(request_format),
        .request_pitch(request_pitch),
        .request_tiling(request_tiling),
        .request_stride(request_stride),
        .rect_x_low(rect_x_low),
        .rect_x_high(rect_x_high),
        .rect_y_low(rect_y_low),
        .rect_y_high(rect_y_high),
        .pop(scoreboard_pop),
        .next_fields(next_fields),
        .head_valid(head_valid),
        .head_id(head_id),
        .head_store(head_store),
        .head_empty(head_empty),
        .head_base(head_base),
        .head_layer(head_layer),
        .head_format(head_format),
        .head_pitch(head_pitch),
        .head_tiling(head_tiling),
        .head_stride(head_stride),
        .head_x_low(head_x_low),
        .head_x_high(head_x_high),
        .head_y_low(head_y_low),
        .head_y_high(head_y_high)
    );

    lsu_scoreboard u_scoreboard (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .head_valid(head_valid),
        .head_id(head_id),
        .head_store(head_store),
        .head_empty(head_empty),
        .head_base(head_base),
        .head_layer(head_layer),
        .head_format(head_format),
        .head_pitch(head_pitch),
        .head_tiling(head_tiling),
        .head_stride(head_stride),
        .head_x_low(head_x_low),
        .head_x_high(head_x_high),
        .head_y_low(head_y_low),
        .head_y_high(head_y_high),
        .next_fields(next_fields),
        .free_valid(store_free),
        .free_id(store_free_id),
        .pop(scoreboard_pop),
        .passed(scoreboard_passed),
        .stalled(scoreboard_stalled),
        .pending(pending_stores),
        .store_done(scoreboard_store_done)
    );

    // slice outputs
    // The slices run in lockstep, so the top reads each control output from the slice nearest
    // to the unit that uses it: the staging report from slice 2, beside the coalescer, and the
    // writeback answer from each lane group's own slice.
    wire [1087:0] slice_lines;
    wire [1023:0] slice_wb_data;
    wire [8*512-1:0] slice_store_data;
    wire [8*64-1:0] slice_store_mask;
    wire [7:0] slice_wb_valid;
    wire [47:0] slice_wb_id;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] slice_line_valid;
    wire [7:0] slice_stg_ready;
    wire [47:0] slice_stg_id;
    wire [15:0] slice_wb_beat;
    wire [7:0] slice_wb_last;
    wire [7:0] slice_stb_pop;
    /* verilator lint_on UNUSEDSIGNAL */

    // coalescer
    wire l1_room_none;
    wire l1_room_one;
    wire l1_room_two;
    wire outstanding_room_none;
    wire outstanding_room_one;
    wire outstanding_room_two;
    wire line_valid;
    wire line_l1;
    wire line_store;
    wire line_last;
    wire [5:0] line_id;
    wire [6:0] line_format;
    wire [33:0] line_address;
    wire [31:0] line_match;
    wire sl_valid;
    wire sl_valid_next;
    wire sl_valid_west;
    wire sl_last;
    wire [31:0] sl_match;

    lsu_coalescer u_coalescer (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .request_valid(request_valid),
        .request_id(request_id),
        .request_store(request_store),
        .request_format(request_format),
        .request_lanes(request_lanes),
        .request_surface_empty(request_surface_empty),
        .lane_lines(slice_lines),
        .passed(scoreboard_passed),
        .stg_ready(slice_stg_ready[2]),
        .stg_id(slice_stg_id[17:12]),
        .l1_room_none(l1_room_none),
        .l1_room_one(l1_room_one),
        .l1_room_two(l1_room_two),
        .outstanding_room_none(outstanding_room_none),
        .outstanding_room_one(outstanding_room_one),
        .outstanding_room_two(outstanding_room_two),
        .line_valid(line_valid),
        .line_l1(line_l1),
        .line_store(line_store),
        .line_last(line_last),
        .line_id(line_id),
        .line_format(line_format),
        .line_address(line_address),
        .line_match(line_match),
        .sl_valid(sl_valid),
        .sl_valid_next(sl_valid_next),
        .sl_last(sl_last),
        .sl_match(sl_match),
        .credit_return(credit_return),
        .empty_store_free(empty_store_free),
        .empty_store_free_id(empty_store_free_id)
    );

    // store line valid for the west slices
    // The coalescer's register stands at the spine centre, and its wire to slice 0 took the whole
    // store-line budget (run 26's placement: -86.5 ps). Slices 0 and 4 take a copy that loads the
    // same next value and stands between them.
    lsu_copy_register u_store_valid_west (
        .clk(clk),
        .d(sl_valid_next),
        .q(sl_valid_west)
    );

    // store contributions, merged along each row towards the east end
    // The first three contributions of a row are merged into a register at the spine centre, and
    // the last one is registered beside its column, so that the long wire to the east end and
    // the merges before it fall in different cycles.
    wire [511:0] north_one_data;
    wire [63:0] north_one_mask;
    wire [511:0] north_two_data;
    wire [63:0] north_two_mask;
    wire [511:0] north_three_data;
    wire [63:0] north_three_mask;
    wire [511:0] north_data;
    wire [63:0] north_mask;
    wire [511:0] south_one_data;
    wire [63:0] south_one_mask;
    wire [511:0] south_two_data;
    wire [63:0] south_two_mask;
    wire [511:0] south_three_data;
    wire [63:0] south_three_mask;
    wire [511:0] south_data;
    wire [63:0] south_mask;

    lsu_row_merge u_north_merge_1 (
        .upper_data(slice_store_data[1023:512]),
        .upper_mask(slice_store_mask[127:64]),
        .lower_data(slice_store_data[511:0]),
        .lower_mask(slice_store_mask[63:0]),
        .merged_data(north_one_data),
        .merged_mask(north_one_mask)
    );

    lsu_row_stage u_north_merge_2 (
        .clk(clk),
        .scan_en(scan_en),
        .store_line(sl_valid),
        .upper_data(slice_store_data[1535:1024]),
        .upper_mask(slice_store_mask[191:128]),
        .lower_data(north_one_data),
        .lower_mask(north_one_mask),
        .merged_data(north_two_data),
        .merged_mask(north_two_mask)
    );

    lsu_row_register u_north_hold_3 (
        .clk(clk),
        .scan_en(scan_en),
        .store_line(sl_valid),
        .data(slice_store_data[2047:1536]),
        .mask(slice_store_mask[255:192]),
        .held_data(north_three_data),
        .held_mask(north_three_mask)
    );

    lsu_row_merge u_north_merge_3 (
        .upper_data(north_three_data),
        .upper_mask(north_three_mask),
        .lower_data(north_two_data),
        .lower_mask(north_two_mask),
        .merged_data(north_data),
        .merged_mask(north_mask)
    );

    lsu_row_merge u_south_merge_5 (
        .upper_data(slice_store_data[3071:2560]),
        .upper_mask(slice_store_mask[383:320]),
        .lower_data(slice_store_data[2559:2048]),
        .lower_mask(slice_store_mask[319:256]),
        .merged_data(south_one_data),
        .merged_mask(south_one_mask)
    );

    lsu_row_stage u_south_merge_6 (
        .clk(clk),
        .scan_en(scan_en),
        .store_line(sl_valid),
        .upper_data(slice_store_data[3583:3072]),
        .upper_mask(slice_store_mask[447:384]),
        .lower_data(south_one_data),
        .lower_mask(south_one_mask),
        .merged_data(south_two_data),
        .merged_mask(south_two_mask)
    );

    lsu_row_register u_south_hold_7 (
        .clk(clk),
        .scan_en(scan_en),
        .store_line(sl_valid),
        .data(slice_store_data[4095:3584]),
        .mask(slice_store_mask[511:448]),
        .held_data(south_three_data),
        .held_mask(south_three_mask)
    );

    lsu_row_merge u_south_merge_7 (
        .upper_data(south_three_data),
        .upper_mask(south_three_mask),
        .lower_data(south_two_data),
        .lower_mask(south_two_mask),
        .merged_data(south_data),
        .merged_mask(south_mask)
    );

    // east end: L1 request queue, outstanding queue, return buffer and release
    lsu_l1_request u_l1_request (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .line_valid(line_valid),
        .line_l1(line_l1),
        .line_store(line_store),
        .line_address(line_address),
        .north_data(north_data),
        .north_mask(north_mask),
        .south_data(south_data),
        .south_mask(south_mask),
        .l1_req_ready(l1_req_ready),
        .l1_req_valid(l1_req_valid),
        .l1_req_addr(l1_req_addr),
        .l1_req_write(l1_req_write),
        .l1_req_tag(l1_req_tag),
        .l1_req_data(l1_req_data),
        .l1_req_mask(l1_req_mask),
        .room_none(l1_room_none),
        .room_one(l1_room_one),
        .room_two(l1_room_two)
    );

    wire outstanding_pop;
    wire outstanding_valid;
    wire outstanding_store;
    wire outstanding_marker;
    wire outstanding_last;
    wire [5:0] outstanding_id;
    wire [6:0] outstanding_format;
    wire [31:0] outstanding_match;

    lsu_outstanding u_outstanding (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .line_valid(line_valid),
        .line_l1(line_l1),
        .line_store(line_store),
        .line_last(line_last),
        .line_id(line_id),
        .line_format(line_format),
        .line_match(line_match),
        .pop(outstanding_pop),
        .head_valid(outstanding_valid),
        .head_store(outstanding_store),
        .head_marker(outstanding_marker),
        .head_last(outstanding_last),
        .head_id(outstanding_id),
        .head_format(outstanding_format),
        .head_match(outstanding_match),
        .room_none(outstanding_room_none),
        .room_one(outstanding_room_one),
        .room_two(outstanding_room_two)
    );

    wire rel_valid;
    wire rel_last;
    wire [5:0] rel_id;
    wire [6:0] rel_format;
    wire [31:0] rel_match;
    wire [511:0] rel_data;

    lsu_return u_return (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .l1_rsp_valid(l1_rsp_valid),
        .l1_rsp_ready(l1_rsp_ready),
        .l1_rsp_data(l1_rsp_data),
        .head_valid(outstanding_valid),
        .head_store(outstanding_store),
        .head_marker(outstanding_marker),
        .head_last(outstanding_last),
        .head_id(outstanding_id),
        .head_format(outstanding_format),
        .head_match(outstanding_match),
        .outstanding_pop(outstanding_pop),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match),
        .rel_data(rel_data),
        .store_free(store_free),
        .store_free_id(store_free_id)
    );

    // writeback
    // The id-table write fields are registered once in the spine on their way from the north
    // strip to the writeback groups in the south strip.
    wire table_valid;
    wire [5:0] table_id;
    wire [7:0] table_tag;
    wire [31:0] table_mask;

    lsu_table_stage u_table_stage (
        .clk(clk),
        .request_valid(request_valid),
        .request_id(request_id),
        .request_tag(request_tag),
        .request_mask(request_mask),
        .table_valid(table_valid),
        .table_id(table_id),
        .table_tag(table_tag),
        .table_mask(table_mask)
    );

    wire wb_take;

    lsu_writeback u_writeback (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .table_valid(table_valid),
        .table_id(table_id),
        .table_tag(table_tag),
        .table_mask(table_mask),
        .answer_valid(slice_wb_valid),
        .answer_id(slice_wb_id),
        .answer_beat(slice_wb_beat[11:10]),
        .answer_last(slice_wb_last[5]),
        .answer_data(slice_wb_data),
        .wb_take(wb_take),
        .wb_valid(wb_valid),
        .wb_ready(wb_ready),
        .wb_data(wb_data),
        .wb_tag(wb_tag),
        .wb_beat(wb_beat),
        .wb_last(wb_last),
        .wb_mask(wb_mask),
        .load_free(load_free),
        .load_free_id(load_free_id)
    );

    // store data
    wire stb_valid;
    wire [1023:0] stb_data;

    lsu_store_data u_store_data (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .st_valid(st_valid),
        .st_ready(st_ready),
        .st_data(st_data),
        .beat_popped(slice_stb_pop[0]),
        .stb_valid(stb_valid),
        .stb_data(stb_data)
    );

    // texture return pass-through
    lsu_passthrough u_passthrough (
        .clk(clk),
        .tex_in(tex_in),
        .tex_out(tex_out)
    );

    // register port and registers
    wire write_strobe;
    wire [3:0] access_address;
    wire [31:0] access_wdata;
    wire [31:0] read_value;

    lsu_register_port u_register_port (
        .reg_clk(reg_clk),
        .register_reset_reg(!register_rst_n_reg),
        .core_reset_reg(!core_rst_n_reg),
        .clk(clk),
        .core_reset(core_reset),
        .register_reset_core(!register_rst_n_clk),
        .scan_en(scan_en),
        .cfg_req(cfg_req),
        .cfg_ack(cfg_ack),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata),
        .write_strobe(write_strobe),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .read_value(read_value)
    );

    lsu_registers u_registers (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .write_strobe(write_strobe),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .read_value(read_value),
        .hold(hold),
        .load_done(load_free),
        .store_done(scoreboard_store_done),
        .empty_store_done(empty_store_free),
        .stalled(scoreboard_stalled),
        .idle(idle),
        .pending(pending_stores)
    );

    // slices

    lsu_slice u_slice_0 (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[11:0]),
        .scan_out(scan_out[11:0]),
        .iss_valid(request_valid),
        .iss_store(request_store),
        .iss_id(request_id),
        .iss_mask(request_lanes[3:0]),
        .iss_x(request_x[63:0]),
        .iss_y(request_y[63:0]),
        .iss_pitch({request_pitch, 4'd0}),
        .iss_width(request_width),
        .iss_height(request_height),
        .iss_format(request_format),
        .iss_tiling(request_tiling),
        .layer_base({layer_base, 6'd0}),
        .ln_valid(slice_line_valid[0]),
        .ln_line(slice_lines[135:0]),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match[3:0]),
        .rel_data(rel_data),
        .wb_take(wb_take),
        .wb_valid(slice_wb_valid[0]),
        .wb_id(slice_wb_id[5:0]),
        .wb_beat(slice_wb_beat[1:0]),
        .wb_last(slice_wb_last[0]),
        .wb_data(slice_wb_data[127:0]),
        .stb_valid(stb_valid),
        .stb_data(stb_data[127:0]),
        .stb_pop(slice_stb_pop[0]),
        .stg_ready(slice_stg_ready[0]),
        .stg_id(slice_stg_id[5:0]),
        .sl_valid(sl_valid_west),
        .sl_last(sl_last),
        .sl_match(sl_match[3:0]),
        .sc_data(slice_store_data[511:0]),
        .sc_mask(slice_store_mask[63:0])
    );

    lsu_slice u_slice_1 (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[23:12]),
        .scan_out(scan_out[23:12]),
        .iss_valid(request_valid),
        .iss_store(request_store),
        .iss_id(request_id),
        .iss_mask(request_lanes[7:4]),
        .iss_x(request_x[127:64]),
        .iss_y(request_y[127:64]),
        .iss_pitch({request_pitch, 4'd0}),
        .iss_width(request_width),
        .iss_height(request_height),
        .iss_format(request_format),
        .iss_tiling(request_tiling),
        .layer_base({layer_base, 6'd0}),
        .ln_valid(slice_line_valid[1]),
        .ln_line(slice_lines[271:136]),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match[7:4]),
        .rel_data(rel_data),
        .wb_take(wb_take),
        .wb_valid(slice_wb_valid[1]),
        .wb_id(slice_wb_id[11:6]),
        .wb_beat(slice_wb_beat[3:2]),
        .wb_last(slice_wb_last[1]),
        .wb_data(slice_wb_data[255:128]),
        .stb_valid(stb_valid),
        .stb_data(stb_data[255:128]),
        .stb_pop(slice_stb_pop[1]),
        .stg_ready(slice_stg_ready[1]),
        .stg_id(slice_stg_id[11:6]),
        .sl_valid(sl_valid),
        .sl_last(sl_last),
        .sl_match(sl_match[7:4]),
        .sc_data(slice_store_data[1023:512]),
        .sc_mask(slice_store_mask[127:64])
    );

    lsu_slice u_slice_2 (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[35:24]),
        .scan_out(scan_out[35:24]),
        .iss_valid(request_valid),
        .iss_store(request_store),
        .iss_id(request_id),
        .iss_mask(request_lanes[11:8]),
        .iss_x(request_x[191:128]),
        .iss_y(request_y[191:128]),
        .iss_pitch({request_pitch, 4'd0}),
        .iss_width(request_width),
        .iss_height(request_height),
        .iss_format(request_format),
        .iss_tiling(request_tiling),
        .layer_base({layer_base, 6'd0}),
        .ln_valid(slice_line_valid[2]),
        .ln_line(slice_lines[407:272]),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match[11:8]),
        .rel_data(rel_data),
        .wb_take(wb_take),
        .wb_valid(slice_wb_valid[2]),
        .wb_id(slice_wb_id[17:12]),
        .wb_beat(slice_wb_beat[5:4]),
        .wb_last(slice_wb_last[2]),
        .wb_data(slice_wb_data[383:256]),
        .stb_valid(stb_valid),
        .stb_data(stb_data[383:256]),
        .stb_pop(slice_stb_pop[2]),
        .stg_ready(slice_stg_ready[2]),
        .stg_id(slice_stg_id[17:12]),
        .sl_valid(sl_valid),
        .sl_last(sl_last),
        .sl_match(sl_match[11:8]),
        .sc_data(slice_store_data[1535:1024]),
        .sc_mask(slice_store_mask[191:128])
    );

    lsu_slice u_slice_3 (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[47:36]),
        .scan_out(scan_out[47:36]),
        .iss_valid(request_valid),
        .iss_store(request_store),
        .iss_id(request_id),
        .iss_mask(request_lanes[15:12]),
        .iss_x(request_x[255:192]),
        .iss_y(request_y[255:192]),
        .iss_pitch({request_pitch, 4'd0}),
        .iss_width(request_width),
        .iss_height(request_height),
        .iss_format(request_format),
        .iss_tiling(request_tiling),
        .layer_base({layer_base, 6'd0}),
        .ln_valid(slice_line_valid[3]),
        .ln_line(slice_lines[543:408]),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match[15:12]),
        .rel_data(rel_data),
        .wb_take(wb_take),
        .wb_valid(slice_wb_valid[3]),
        .wb_id(slice_wb_id[23:18]),
        .wb_beat(slice_wb_beat[7:6]),
        .wb_last(slice_wb_last[3]),
        .wb_data(slice_wb_data[511:384]),
        .stb_valid(stb_valid),
        .stb_data(stb_data[511:384]),
        .stb_pop(slice_stb_pop[3]),
        .stg_ready(slice_stg_ready[3]),
        .stg_id(slice_stg_id[23:18]),
        .sl_valid(sl_valid),
        .sl_last(sl_last),
        .sl_match(sl_match[15:12]),
        .sc_data(slice_store_data[2047:1536]),
        .sc_mask(slice_store_mask[255:192])
    );

    lsu_slice u_slice_4 (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[59:48]),
        .scan_out(scan_out[59:48]),
        .iss_valid(request_valid),
        .iss_store(request_store),
        .iss_id(request_id),
        .iss_mask(request_lanes[19:16]),
        .iss_x(request_x[319:256]),
        .iss_y(request_y[319:256]),
        .iss_pitch({request_pitch, 4'd0}),
        .iss_width(request_width),
        .iss_height(request_height),
        .iss_format(request_format),
        .iss_tiling(request_tiling),
        .layer_base({layer_base, 6'd0}),
        .ln_valid(slice_line_valid[4]),
        .ln_line(slice_lines[679:544]),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match[19:16]),
        .rel_data(rel_data),
        .wb_take(wb_take),
        .wb_valid(slice_wb_valid[4]),
        .wb_id(slice_wb_id[29:24]),
        .wb_beat(slice_wb_beat[9:8]),
        .wb_last(slice_wb_last[4]),
        .wb_data(slice_wb_data[639:512]),
        .stb_valid(stb_valid),
        .stb_data(stb_data[639:512]),
        .stb_pop(slice_stb_pop[4]),
        .stg_ready(slice_stg_ready[4]),
        .stg_id(slice_stg_id[29:24]),
        .sl_valid(sl_valid_west),
        .sl_last(sl_last),
        .sl_match(sl_match[19:16]),
        .sc_data(slice_store_data[2559:2048]),
        .sc_mask(slice_store_mask[319:256])
    );

    lsu_slice u_slice_5 (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[71:60]),
        .scan_out(scan_out[71:60]),
        .iss_valid(request_valid),
        .iss_store(request_store),
        .iss_id(request_id),
        .iss_mask(request_lanes[23:20]),
        .iss_x(request_x[383:320]),
        .iss_y(request_y[383:320]),
        .iss_pitch({request_pitch, 4'd0}),
        .iss_width(request_width),
        .iss_height(request_height),
        .iss_format(request_format),
        .iss_tiling(request_tiling),
        .layer_base({layer_base, 6'd0}),
        .ln_valid(slice_line_valid[5]),
        .ln_line(slice_lines[815:680]),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match[23:20]),
        .rel_data(rel_data),
        .wb_take(wb_take),
        .wb_valid(slice_wb_valid[5]),
        .wb_id(slice_wb_id[35:30]),
        .wb_beat(slice_wb_beat[11:10]),
        .wb_last(slice_wb_last[5]),
        .wb_data(slice_wb_data[767:640]),
        .stb_valid(stb_valid),
        .stb_data(stb_data[767:640]),
        .stb_pop(slice_stb_pop[5]),
        .stg_ready(slice_stg_ready[5]),
        .stg_id(slice_stg_id[35:30]),
        .sl_valid(sl_valid),
        .sl_last(sl_last),
        .sl_match(sl_match[23:20]),
        .sc_data(slice_store_data[3071:2560]),
        .sc_mask(slice_store_mask[383:320])
    );

    lsu_slice u_slice_6 (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[83:72]),
        .scan_out(scan_out[83:72]),
        .iss_valid(request_valid),
        .iss_store(request_store),
        .iss_id(request_id),
        .iss_mask(request_lanes[27:24]),
        .iss_x(request_x[447:384]),
        .iss_y(request_y[447:384]),
        .iss_pitch({request_pitch, 4'd0}),
        .iss_width(request_width),
        .iss_height(request_height),
        .iss_format(request_format),
        .iss_tiling(request_tiling),
        .layer_base({layer_base, 6'd0}),
        .ln_valid(slice_line_valid[6]),
        .ln_line(slice_lines[951:816]),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match[27:24]),
        .rel_data(rel_data),
        .wb_take(wb_take),
        .wb_valid(slice_wb_valid[6]),
        .wb_id(slice_wb_id[41:36]),
        .wb_beat(slice_wb_beat[13:12]),
        .wb_last(slice_wb_last[6]),
        .wb_data(slice_wb_data[895:768]),
        .stb_valid(stb_valid),
        .stb_data(stb_data[895:768]),
        .stb_pop(slice_stb_pop[6]),
        .stg_ready(slice_stg_ready[6]),
        .stg_id(slice_stg_id[41:36]),
        .sl_valid(sl_valid),
        .sl_last(sl_last),
        .sl_match(sl_match[27:24]),
        .sc_data(slice_store_data[3583:3072]),
        .sc_mask(slice_store_mask[447:384])
    );

    lsu_slice u_slice_7 (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[95:84]),
        .scan_out(scan_out[95:84]),
        .iss_valid(request_valid),
        .iss_store(request_store),
        .iss_id(request_id),
        .iss_mask(request_lanes[31:28]),
        .iss_x(request_x[511:448]),
        .iss_y(request_y[511:448]),
        .iss_pitch({request_pitch, 4'd0}),
        .iss_width(request_width),
        .iss_height(request_height),
        .iss_format(request_format),
        .iss_tiling(request_tiling),
        .layer_base({layer_base, 6'd0}),
        .ln_valid(slice_line_valid[7]),
        .ln_line(slice_lines[1087:952]),
        .rel_valid(rel_valid),
        .rel_last(rel_last),
        .rel_id(rel_id),
        .rel_format(rel_format),
        .rel_match(rel_match[31:28]),
        .rel_data(rel_data),
        .wb_take(wb_take),
        .wb_valid(slice_wb_valid[7]),
        .wb_id(slice_wb_id[47:42]),
        .wb_beat(slice_wb_beat[15:14]),
        .wb_last(slice_wb_last[7]),
        .wb_data(slice_wb_data[1023:896]),
        .stb_valid(stb_valid),
        .stb_data(stb_data[1023:896]),
        .stb_pop(slice_stb_pop[7]),
        .stg_ready(slice_stg_ready[7]),
        .stg_id(slice_stg_id[47:42]),
        .sl_valid(sl_valid),
        .sl_last(sl_last),
        .sl_match(sl_match[31:28]),
        .sc_data(slice_store_data[4095:3584]),
        .sc_mask(slice_store_mask[511:448])
    );

    // top chains
    assign scan_out[140:96] = 45'd0;

endmodule
