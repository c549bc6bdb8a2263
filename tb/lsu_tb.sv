`timescale 1ns/1ps

module lsu_tb;

  import lsu_tb_ref::*;
  import lsu_tb_traffic::*;

  // clocks and resets

  real period_ns = 0.943;
  real clk_low_ns;
  real clk_high_ns;
  real reg_phase_ns = 3.3;
  bit clk = 0;
  bit reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // dut ports

  logic scan_en = 0;
  logic [140:0] scan_in = '0;
  wire [140:0] scan_out;

  logic iss_valid = 0;
  wire iss_ready;
  logic iss_store = 0;
  logic [7:0] iss_tag = '0;
  logic [31:0] iss_mask = '0;
  logic [511:0] iss_x = '0;
  logic [511:0] iss_y = '0;
  logic [15:0] iss_layer = '0;
  logic [39:0] iss_desc_base = '0;
  logic [19:0] iss_desc_pitch = '0;
  logic [15:0] iss_desc_width = '0;
  logic [15:0] iss_desc_height = '0;
  logic [31:0] iss_desc_layer_stride = '0;
  logic [6:0] iss_desc_format = '0;
  logic [1:0] iss_desc_tiling = '0;

  logic st_valid = 0;
  wire st_ready;
  logic [1023:0] st_data = '0;

  wire wb_valid;
  logic wb_ready = 0;
  wire [1023:0] wb_data;
  wire [7:0] wb_tag;
  wire [1:0] wb_beat;
  wire wb_last;
  wire [31:0] wb_mask;

  wire l1_req_valid;
  logic l1_req_ready = 0;
  wire [33:0] l1_req_addr;
  wire l1_req_write;
  wire [4:0] l1_req_tag;
  wire [511:0] l1_req_data;
  wire [63:0] l1_req_mask;
  logic l1_rsp_valid = 0;
  wire l1_rsp_ready;
  logic [511:0] l1_rsp_data = '0;
  logic [4:0] l1_rsp_tag = '0;
  logic l1_rsp_write = 0;

  logic cfg_req = 0;
  wire cfg_ack;
  logic cfg_write = 0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;

  logic [527:0] tex_in = '0;
  wire [527:0] tex_out;

  cheadle_lsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .iss_desc_width(iss_desc_width),
    .iss_desc_height(iss_desc_height),
    .iss_desc_layer_stride(iss_desc_layer_stride),
    .iss_desc_format(iss_desc_format),
    .iss_desc_tiling(iss_desc_tiling),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_tag(wb_tag),
    .wb_beat(wb_beat),
    .wb_last(wb_last),
    .wb_mask(wb_mask),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_req_write(l1_req_write),
    .l1_req_tag(l1_req_tag),
    .l1_req_data(l1_req_data),
    .l1_req_mask(l1_req_mask),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_data(l1_rsp_data),
    .l1_rsp_tag(l1_rsp_tag),
    .l1_rsp_write(l1_rsp_write),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .tex_in(tex_in),
    .tex_out(tex_out)
  );

  // requests and expectations

  typedef struct packed {
    bit [1023:0] data;
    bit [31:0] store_number;
  } beat_t;

  class line_check;
    bit [33:0] line;
    bit [63:0] bytes;
    bit [511:0] data;
    bit sent;
  endclass

  class request_check;
    int number;
    bit store;
    bit reserved;
    line_check lines[$];
    int lines_left;
    int acks_left;
  endclass

  class load_check;
    int number;
    bit [7:0] tag;
    bit [31:0] mask;
    int beats;
    bit reserved;
    bit [1023:0] data[4];
  endclass

  class l1_entry;
    bit write;
    bit [4:0] tag;
    bit [33:0] line;
    bit [63:0] mask;
    bit [511:0] data;
    longint ready_cycle;
    request_check owner;
  endclass

  class register_transfer;
    bit write;
    bit [3:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    int hold_cycles;
    bit done;
    bit aborted;
    bit acknowledged;
    realtime request_time;
    realtime ack_time;
    longint loads_at_request;
    longint loads_at_ack;
    longint stores_at_ack;
  endclass

  // bench state

  longint cycle = 0;
  int errors = 0;
  int seed = 1;
  string test_name = "random";
  bit [63:0] salt;

  request_t plan[$];
  bit issue_presenting = 0;
  int requests_issued = 0;
  int issue_gap_percent = 0;
  bit issue_pause = 0;
  longint last_issue_cycle = -1;

  beat_t beats[$];
  int stores_planned = 0;
  int last_issued_store = -1;
  int presented_store = -1;
  longint store_issue_cycle[int];
  int store_policy = 0;
  int store_delay = 0;
  int store_gap_percent = 0;
  bit store_presenting = 0;
  longint last_beat_cycle = -1;
  int store_beats_left[int];
  bit store_is_empty[int];
  longint store_first_beat[int];

  load_check wb_expect[$];
  int wb_index = 0;
  int wb_ready_percent = 100;
  int wb_stall_per_mille = 0;
  longint wb_stall_until = 0;
  longint load_done_cycles[$];
  longint first_beat_cycle = -1;
  bit record_loads = 0;

  request_check l1_expect[$];
  l1_entry l1_queue[$];
  bit [511:0] ref_mem[bit [33:0]];
  bit undefined_lines[bit [33:0]];
  bit [511:0] l1_mem[bit [33:0]];
  int l1_tag_count = 0;
  int l1_latency_min = 4;
  int l1_latency_max = 4;
  int l1_ready_percent = 100;
  int l1_valid_percent = 100;
  int l1_burst_delay = 0;
  longint l1_burst_open = -1;
  bit l1_hold_writes = 0;
  int l1_writes_released = 0;
  bit l1_presenting = 0;
  int l1_accepted = 0;
  longint first_l1_cycle = -1;

  longint loads_done = 0;
  longint stores_done = 0;
  longint loads_issued = 0;
  longint stores_issued = 0;

  longint last_progress = 0;
  int core_low_edges = 0;
  int core_high_edges = 100;
  int core_low_length = 0;
  bit core_judged = 0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  bit [527:0] tex_history[3];
  int tex_edges = 0;
  int tex_checks = 0;
  int tex_match[4] = '{0, 0, 0, 0};

  register_transfer cfg_queue[$];
  register_transfer cfg_current;
  int cfg_state = 0;
  int cfg_count = 0;
  bit cfg_ack_seen = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 100;
  int reg_low_length = 0;
  bit reg_judged = 0;
  int core_low_reg_edges = 0;
  int core_high_reg_edges = 100;
  int hold_state = 0;
  bit rdata_known = 0;
  bit [31:0] rdata_held = '0;
  longint last_response_cycle = 0;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // memories

  function automatic bit [511:0] ref_line(bit [33:0] line);
    return ref_mem.exists(line) ? ref_mem[line] : initial_line(line, salt);
  endfunction

  function automatic bit [511:0] l1_line(bit [33:0] line);
    return l1_mem.exists(line) ? l1_mem[line] : initial_line(line, salt);
  endfunction

  function automatic line_check find_line(request_check check, bit [33:0] line);
    foreach (check.lines[i])
      if (check.lines[i].line == line)
        return check.lines[i];
    begin
      line_check entry = new;
      entry.line = line;
      entry.bytes = '0;
      entry.data = '0;
      entry.sent = 0;
      check.lines.push_back(entry);
      return entry;
    end
  endfunction

  // reference model at the issue handshake

  function automatic bit request_empty(request_t request);
    return request.mask == 0 || surface_empty(request.surface);
  endfunction

  function automatic void issue_request(request_t request);
    request_check check = new;
    bit empty = request_empty(request);
    bit reserved = format_reserved(request.surface.format);
    int size = texel_bytes(request.surface.format);
    int registers = register_count(request.surface.format);
    check.number = requests_issued;
    check.store = request.store;
    check.reserved = reserved;
    requests_issued++;
    if (!request.store) begin
      load_check load = new;
      load.number = check.number;
      load.tag = request.tag;
      load.mask = empty ? 32'd0 : request.mask;
      load.beats = registers;
      load.reserved = reserved;
      foreach (load.data[b])
        load.data[b] = '0;
      for (int lane = 0; lane < 32 && !empty; lane++) begin
        bit [39:0] address;
        bit [511:0] line_data;
        bit [63:0] bytes;
        texel_registers_t texel;
        line_check entry;
        if (!request.mask[lane])
          continue;
        address = texel_address(request.surface, request.layer, request.x[16 * lane +: 16],
                                request.y[16 * lane +: 16]);
        entry = find_line(check, address[39:6]);
        if (reserved)
          continue;
        line_data = ref_line(address[39:6]);
        bytes = ((64'd1 << size) - 1) << address[5:0];
        entry.bytes |= bytes;
        entry.data = (entry.data & ~byte_mask_bits(bytes)) | (line_data & byte_mask_bits(bytes));
        texel = unpack_texel(request.surface.format, 128'(line_data >> (8 * address[5:0])));
        for (int b = 0; b < registers; b++)
          load.data[b][32 * lane +: 32] = texel[b];
      end
      wb_expect.push_back(load);
      loads_issued++;
    end else begin
      for (int lane = 0; lane < 32 && !empty; lane++) begin
        bit [39:0] address;
        bit [511:0] line_data;
        bit [511:0] texel_bits;
        bit [63:0] bytes;
        texel_registers_t texel;
        line_check entry;
        if (!request.mask[lane])
          continue;
        for (int b = 0; b < 4; b++)
          texel[b] = request.data[b][32 * lane +: 32];
        address = texel_address(request.surface, request.layer, request.x[16 * lane +: 16],
                                request.y[16 * lane +: 16]);
        if (reserved) begin
          void'(find_line(check, address[39:6]));
          undefined_lines[address[39:6]] = 1;
          continue;
        end
        bytes = ((64'd1 << size) - 1) << address[5:0];
        texel_bits = 512'(pack_texel(request.surface.format, texel)) << (8 * address[5:0]);
        entry = find_line(check, address[39:6]);
        entry.bytes |= bytes;
        entry.data = (entry.data & ~byte_mask_bits(bytes)) | (texel_bits & byte_mask_bits(bytes));
        line_data = ref_line(address[39:6]);
        ref_mem[address[39:6]] = (line_data & ~byte_mask_bits(bytes)) |
                                 (texel_bits & byte_mask_bits(bytes));
      end
      stores_issued++;
      store_issue_cycle[request.store_number] = cycle;
      if (empty && store_beats_left[request.store_number] == 0)
        stores_done++;
      last_issued_store = request.store_number;
    end
    check.lines_left = check.lines.size();
    check.acks_left = check.lines.size();
    if (check.lines.size() > 0)
      l1_expect.push_back(check);
  endfunction

  // store beats are queued when the store is planned

  function automatic void plan_request(request_t request);
    if (request.store) begin
      request.store_number = stores_planned;
      store_beats_left[stores_planned] = register_count(request.surface.format);
      store_is_empty[stores_planned] = request_empty(request);
      for (int b = 0; b < register_count(request.surface.format); b++) begin
        beat_t beat;
        beat.data = request.data[b];
        beat.store_number = stores_planned;
        beats.push_back(beat);
      end
      stores_planned++;
    end
    plan.push_back(request);
  endfunction

  // issue port

  task automatic issue_step();
    if (iss_valid && iss_ready) begin
      issue_request(plan[0]);
      void'(plan.pop_front());
      issue_presenting = 0;
      last_issue_cycle = cycle;
      first_l1_cycle = -1;
      last_progress = cycle;
    end
    if (!issue_presenting && plan.size() > 0 && !issue_pause && !chance(issue_gap_percent)) begin
      request_t request = plan[0];
      iss_valid <= 1;
      iss_store <= request.store;
      iss_tag <= request.tag;
      iss_mask <= request.mask;
      iss_x <= request.x;
      iss_y <= request.y;
      iss_layer <= request.layer;
      iss_desc_base <= request.surface.base;
      iss_desc_pitch <= request.surface.pitch;
      iss_desc_width <= request.surface.width;
      iss_desc_height <= request.surface.height;
      iss_desc_layer_stride <= request.surface.layer_stride;
      iss_desc_format <= request.surface.format;
      iss_desc_tiling <= request.surface.tiling;
      issue_presenting = 1;
      presented_store = request.store ? int'(request.store_number) : last_issued_store;
    end else if (!issue_presenting) begin
      iss_valid <= 0;
      iss_store <= 1'($urandom);
      iss_tag <= 8'($urandom);
      iss_mask <= $urandom;
      iss_x <= random_wide();
      iss_y <= random_wide();
      iss_layer <= 16'($urandom);
      iss_desc_base <= {8'($urandom), 32'($urandom)};
      iss_desc_pitch <= 20'($urandom);
      iss_desc_width <= 16'($urandom);
      iss_desc_height <= 16'($urandom);
      iss_desc_layer_stride <= $urandom;
      iss_desc_format <= 7'($urandom);
      iss_desc_tiling <= 2'($urandom);
      presented_store = last_issued_store;
    end
  endtask

  // store data sender

  task automatic store_data_step();
    bit allowed;
    if (st_valid && st_ready) begin
      int number = beats[0].store_number;
      last_beat_cycle = cycle;
      if (!store_first_beat.exists(number))
        store_first_beat[number] = cycle;
      store_beats_left[number]--;
      if (store_beats_left[number] == 0 && store_is_empty[number] &&
          store_issue_cycle.exists(number))
        stores_done++;
      void'(beats.pop_front());
      store_presenting = 0;
      last_progress = cycle;
    end
    if (store_presenting)
      return;
    allowed = beats.size() > 0 && !chance(store_gap_percent);
    if (allowed && store_policy == 1)
      allowed = store_issue_cycle.exists(beats[0].store_number) &&
                cycle >= store_issue_cycle[beats[0].store_number] + store_delay;
    if (allowed && store_policy == 2)
      allowed = int'(beats[0].store_number) <= presented_store;
    if (allowed) begin
      st_valid <= 1;
      st_data <= beats[0].data;
      store_presenting = 1;
    end else begin
      st_valid <= 0;
      st_data <= random_wide();
    end
  endtask

  // L1 model

  // Writes land in the L1 memory at their acknowledge, and a read takes its line when it is
  // accepted, so a read that passes an unacknowledged write of its bytes returns old data.

  task automatic l1_request_step();
    if (l1_req_valid && first_l1_cycle < 0 && last_issue_cycle >= 0)
      first_l1_cycle = cycle;
    if (l1_req_valid && l1_req_ready) begin
      l1_entry entry = new;
      request_check head;
      line_check match;
      last_progress = cycle;
      l1_accepted++;
      if (l1_req_tag != 5'(l1_tag_count))
        fail($sformatf("l1_req_tag %0d, expected %0d", l1_req_tag, 5'(l1_tag_count)));
      l1_tag_count++;
      if (l1_queue.size() >= 32)
        fail("more than 32 L1 requests outstanding");
      if (!l1_req_write && (l1_req_data != 0 || l1_req_mask != 0))
        fail($sformatf("read of line %h has nonzero data or mask", l1_req_addr));
      entry.write = l1_req_write;
      entry.tag = l1_req_tag;
      entry.line = l1_req_addr;
      entry.mask = l1_req_mask;
      entry.data = l1_req_write ? l1_req_data : l1_line(l1_req_addr);
      entry.ready_cycle = cycle + $urandom_range(l1_latency_max, l1_latency_min);
      entry.owner = null;
      if (l1_expect.size() == 0) begin
        fail($sformatf("unexpected L1 %s of line %h", l1_req_write ? "write" : "read",
                       l1_req_addr));
      end else begin
        head = l1_expect[0];
        match = null;
        foreach (head.lines[i])
          if (head.lines[i].line == l1_req_addr && !head.lines[i].sent)
            match = head.lines[i];
        if (match == null || head.store != l1_req_write) begin
          string where = "";
          for (int k = 0; k < l1_expect.size(); k++)
            for (int i = 0; i < l1_expect[k].lines.size(); i++)
              if (l1_expect[k].lines[i].line == l1_req_addr && where == "")
                where = $sformatf(" (a line of request %0d)", l1_expect[k].number);
          fail($sformatf("L1 %s of line %h, expected a %s line of request %0d%s",
                         l1_req_write ? "write" : "read", l1_req_addr,
                         head.store ? "write" : "read", head.number, where));
        end else begin
          match.sent = 1;
          entry.owner = head;
          if (head.store)
            foreach (l1_queue[i])
              if (l1_queue[i].write && l1_queue[i].line == l1_req_addr &&
                  l1_queue[i].owner != head && (l1_queue[i].mask & l1_req_mask) != 0)
                fail($sformatf("store %0d wrote line %h before an older store of the same bytes was acknowledged",
                               head.number, l1_req_addr));
          if (head.store && head.reserved) begin
            // the bytes and data of a reserved store are undefined
          end else if (head.store) begin
            if (l1_req_mask != match.bytes)
              fail($sformatf("store %0d line %h byte mask %h, expected %h", head.number,
                             l1_req_addr, l1_req_mask, match.bytes));
            else if ((l1_req_data & byte_mask_bits(match.bytes)) != match.data)
              fail($sformatf("store %0d line %h data %h, expected %h", head.number,
                             l1_req_addr, l1_req_data & byte_mask_bits(match.bytes),
                             match.data));
          end else if ((entry.data & byte_mask_bits(match.bytes)) != match.data) begin
            fail($sformatf("load %0d read line %h before an older store landed", head.number,
                           l1_req_addr));
          end
          head.lines_left--;
          if (head.lines_left == 0)
            void'(l1_expect.pop_front());
        end
      end
      l1_queue.push_back(entry);
    end
    l1_req_ready <= chance(l1_ready_percent);
  endtask

  task automatic l1_response_step();
    if (!l1_rsp_ready && core_high_edges > 10 && cycle - last_response_cycle > 64)
      fail("l1_rsp_ready low with no L1 return for 64 cycles");
    if (l1_rsp_valid && l1_rsp_ready) begin
      l1_entry entry = l1_queue.pop_front();
      last_response_cycle = cycle;
      last_progress = cycle;
      l1_presenting = 0;
      if (entry.write) begin
        bit [511:0] bits = byte_mask_bits(entry.mask);
        l1_mem[entry.line] = (l1_line(entry.line) & ~bits) | (entry.data & bits);
        if (entry.owner != null) begin
          entry.owner.acks_left--;
          if (entry.owner.acks_left == 0)
            stores_done++;
        end
      end
    end
    if (l1_presenting)
      return;
    if (l1_queue.size() == 0) begin
      l1_burst_open = -1;
    end else if (l1_burst_delay > 0 && l1_burst_open < 0) begin
      l1_burst_open = cycle + l1_burst_delay;
    end
    if (l1_queue.size() > 0 && cycle >= l1_queue[0].ready_cycle &&
        !(l1_hold_writes && l1_queue[0].write && l1_writes_released == 0) &&
        cycle >= l1_burst_open && chance(l1_valid_percent)) begin
      if (l1_hold_writes && l1_queue[0].write)
        l1_writes_released--;
      l1_rsp_valid <= 1;
      l1_rsp_write <= l1_queue[0].write;
      l1_rsp_tag <= l1_queue[0].tag;
      l1_rsp_data <= l1_queue[0].write ? 512'(random_wide()) : l1_queue[0].data;
      l1_presenting = 1;
    end else begin
      l1_rsp_valid <= 0;
      l1_rsp_write <= 1'($urandom);
      l1_rsp_tag <= 5'($urandom);
      l1_rsp_data <= 512'(random_wide());
    end
  endtask

  // writeback

  task automatic writeback_step();
    if (wb_valid && wb_ready) begin
      last_progress = cycle;
      if (wb_expect.size() == 0) begin
        fail($sformatf("unexpected writeback beat, tag %h beat %0d", wb_tag, wb_beat));
      end else begin
        load_check load = wb_expect[0];
        bit last = wb_index == load.beats - 1;
        if (wb_index == 0)
          first_beat_cycle = cycle;
        if (wb_tag != load.tag || wb_beat != 2'(wb_index) || wb_last != last ||
            wb_mask != load.mask)
          fail($sformatf("load %0d beat %0d: tag %h beat %0d last %0d mask %h, expected tag %h beat %0d last %0d mask %h",
                         load.number, wb_index, wb_tag, wb_beat, wb_last, wb_mask, load.tag,
                         wb_index, last, load.mask));
        if (!load.reserved && wb_data != load.data[wb_index]) begin
          for (int lane = 0; lane < 32; lane++)
            if (wb_data[32 * lane +: 32] != load.data[wb_index][32 * lane +: 32]) begin
              fail($sformatf("load %0d beat %0d lane %0d data %h, expected %h", load.number,
                             wb_index, lane, wb_data[32 * lane +: 32],
                             load.data[wb_index][32 * lane +: 32]));
              break;
            end
        end
        wb_index++;
        if (last || wb_index >= load.beats) begin
          void'(wb_expect.pop_front());
          wb_index = 0;
          loads_done++;
          if (record_loads)
            load_done_cycles.push_back(cycle);
        end
      end
    end
    if (cycle >= wb_stall_until && $urandom_range(999) < wb_stall_per_mille)
      wb_stall_until = cycle + $urandom_range(20, 200);
    wb_ready <= cycle >= wb_stall_until && chance(wb_ready_percent);
  endtask

  // reset window and pass-through

  task automatic core_reset_monitor();
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_low_length = core_low_edges;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= 4)
      core_judged = 1;
    if ((core_low_edges >= 4 || (rst_n && core_high_edges <= 2 && core_low_length >= 4)) &&
        (iss_ready || st_ready || l1_rsp_ready || l1_req_valid || wb_valid))
      fail($sformatf("core reset in effect: iss_ready %b st_ready %b l1_rsp_ready %b l1_req_valid %b wb_valid %b",
                     iss_ready, st_ready, l1_rsp_ready, l1_req_valid, wb_valid));
    if (hold_state == 1 && core_judged && iss_ready)
      fail("iss_ready high while CONTROL.HOLD is set");
  endtask

  // Write and data outputs are zero while nothing waits. They are judged outside a core
  // reset and from the fourth cycle of one, where the ports already show its assertion.
  task automatic idle_outputs_check();
    if (!core_judged || (core_low_edges > 0 && core_low_edges < 4))
      return;
    if (!l1_req_valid && (l1_req_write || l1_req_data != 0 || l1_req_mask != 0))
      fail($sformatf("no L1 request waiting, but l1_req_write %b, l1_req_mask %h, l1_req_data %0s",
                     l1_req_write, l1_req_mask, l1_req_data != 0 ? "nonzero" : "zero"));
    if (!wb_valid && (wb_tag != 0 || wb_mask != 0))
      fail($sformatf("no writeback beat waiting, but wb_tag %h, wb_mask %h", wb_tag, wb_mask));
  endtask

  task automatic texture_step();
    bit [527:0] value;
    tex_edges++;
    if (tex_edges > 5) begin
      tex_checks++;
      if (tex_out == tex_in)
        tex_match[0]++;
      for (int delay = 0; delay < 3; delay++)
        if (tex_out == tex_history[delay])
          tex_match[delay + 1]++;
    end
    if (tex_edges > 3 && tex_out != tex_history[1])
      fail("tex_out is not tex_in of two cycles earlier");
    tex_history[2] = tex_history[1];
    tex_history[1] = tex_history[0];
    tex_history[0] = tex_in;
    for (int word = 0; word < 17; word++)
      value[32 * word +: 32] = $urandom;
    tex_in <= value;
  endtask

  // partners in reset

  function automatic void partners_idle();
    iss_valid <= 0;
    st_valid <= 0;
    wb_ready <= 0;
    l1_req_ready <= 0;
    l1_rsp_valid <= 0;
    issue_presenting = 0;
    store_presenting = 0;
    l1_presenting = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    core_reset_monitor();
    idle_outputs_check();
    texture_step();
    if (!rst_n) begin
      partners_idle();
    end else begin
      issue_step();
      store_data_step();
      l1_request_step();
      l1_response_step();
      writeback_step();
    end
  end

  // partners reset with the core

  function automatic void core_partners_reset();
    partners_idle();
    plan.delete();
    beats.delete();
    wb_expect.delete();
    wb_index = 0;
    l1_expect.delete();
    l1_queue.delete();
    l1_tag_count = 0;
    l1_burst_open = -1;
    l1_writes_released = 0;
    ref_mem = l1_mem;
    loads_done = 0;
    stores_done = 0;
    loads_issued = 0;
    stores_issued = 0;
    hold_state = 2;
  endfunction

  // register port master

  always @(posedge reg_clk) begin
    bit reading;
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      reg_low_length = reg_low_edges;
    end else begin
      reg_high_edges++;
      reg_low_edges = 0;
    end
    if (!rst_n) begin
      core_low_reg_edges++;
      core_high_reg_edges = 0;
    end else begin
      core_high_reg_edges++;
      core_low_reg_edges = 0;
    end
    if (reg_low_edges >= 4)
      reg_judged = 1;
    if ((reg_low_edges >= 4 || (reg_rst_n && reg_high_edges <= 2 && reg_low_length >= 4)) &&
        (cfg_ack || cfg_rdata != 0))
      fail($sformatf("register reset in effect: cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));
    // The end of a core reset reaches the register port 2 to 3 reg_clk cycles after rst_n
    // rises, and only then is a request forwarded, so its acknowledge, which crosses back
    // through a second synchronizer, cannot rise within 5 cycles of the rise.
    if (reg_judged && cfg_ack && !cfg_ack_seen && reg_rst_n &&
        (core_low_reg_edges >= 4 || (core_high_reg_edges <= 5 && rst_n)))
      fail($sformatf("cfg_ack rose during a core reset or %0d reg_clk cycles after its end",
                     core_high_reg_edges));
    reading = 0;
    if (cfg_current != null)
      reading = !cfg_current.write;
    if (reg_low_edges >= 4) begin
      rdata_known = 1;
      rdata_held = '0;
    end else if (reg_rst_n && rdata_known && !reading && cfg_rdata != rdata_held) begin
      fail($sformatf("cfg_rdata changed from %h to %h without a read", rdata_held, cfg_rdata));
      rdata_held = cfg_rdata;
    end
    if (!reg_rst_n) begin
      if (cfg_current != null) begin
        cfg_current.aborted = 1;
        cfg_current.done = 1;
        cfg_current = null;
      end
      cfg_req <= 0;
      cfg_state = 0;
      cfg_ack_seen = 0;
    end else if (reg_judged) begin
      case (cfg_state)
        0: begin
          if (cfg_ack && reg_high_edges > 3)
            fail("cfg_ack high with no request");
          if (cfg_queue.size() > 0) begin
            cfg_current = cfg_queue.pop_front();
            cfg_req <= 1;
            cfg_write <= cfg_current.write;
            cfg_addr <= cfg_current.address;
            cfg_wdata <= cfg_current.wdata;
            cfg_current.request_time = $realtime;
            cfg_current.loads_at_request = loads_done;
            cfg_count = 0;
            cfg_state = 1;
            if (cfg_current.write && cfg_current.address == 0)
              hold_state = 2;
          end else begin
            cfg_write <= 1'($urandom);
            cfg_addr <= 4'($urandom);
            cfg_wdata <= $urandom;
          end
        end
        1: begin
          cfg_count++;
          if (cfg_ack) begin
            cfg_current.rdata = cfg_rdata;
            if (!cfg_current.write)
              rdata_held = cfg_rdata;
            cfg_current.ack_time = $realtime;
            cfg_current.loads_at_ack = loads_done;
            cfg_current.stores_at_ack = stores_done;
            cfg_current.acknowledged = 1;
            cfg_ack_seen = 1;
            if (cfg_current.write && cfg_current.address == 0)
              hold_state = core_fall_time > cfg_current.request_time ? 2 : cfg_current.wdata[0];
            cfg_count = 0;
            if (cfg_current.hold_cycles > 0) begin
              cfg_state = 2;
            end else begin
              cfg_req <= 0;
              cfg_state = 3;
            end
          end else if (cfg_count > 400) begin
            fail($sformatf("no cfg_ack for %s of register %0d", cfg_current.write ? "write" : "read",
                           cfg_current.address));
            cfg_req <= 0;
            cfg_current.done = 1;
            cfg_current = null;
            cfg_state = 4;
          end
        end
        2: begin
          cfg_count++;
          if (!cfg_ack)
            fail("cfg_ack fell while cfg_req was held high");
          if (cfg_count >= cfg_current.hold_cycles) begin
            cfg_req <= 0;
            cfg_count = 0;
            cfg_state = 3;
          end
        end
        3: begin
          cfg_count++;
          cfg_write <= 1'($urandom);
          cfg_addr <= 4'($urandom);
          cfg_wdata <= $urandom;
          if (!cfg_ack) begin
            cfg_ack_seen = 0;
            cfg_current.done = 1;
            cfg_current = null;
            cfg_state = 0;
          end else if (cfg_count > 400) begin
            fail("cfg_ack stayed high after cfg_req fell");
            cfg_current.done = 1;
            cfg_current = null;
            cfg_state = 4;
          end
        end
        default: begin
          if (!cfg_ack) begin
            cfg_ack_seen = 0;
            cfg_state = 0;
          end
        end
      endcase
    end
  end

  task automatic register_start(register_transfer transfer);
    transfer.done = 0;
    transfer.aborted = 0;
    transfer.acknowledged = 0;
    cfg_queue.push_back(transfer);
  endtask

  task automatic register_wait(register_transfer transfer);
    while (!transfer.done)
      @(posedge reg_clk);
  endtask

  task automatic register_access(bit write, bit [3:0] address, bit [31:0] wdata,
                                 output bit [31:0] rdata, input int hold_cycles = 0);
    register_transfer transfer = new;
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = wdata;
    transfer.hold_cycles = hold_cycles;
    register_start(transfer);
    register_wait(transfer);
    rdata = transfer.rdata;
    if (transfer.aborted)
      fail($sformatf("register %0d transfer aborted", address));
  endtask

  task automatic register_write(bit [3:0] address, bit [31:0] wdata);
    bit [31:0] unused;
    register_access(1, address, wdata, unused);
  endtask

  task automatic register_expect(bit [3:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    register_access(0, address, 0, value);
    if (value != expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit quiet();
    return plan.size() == 0 && !issue_presenting && beats.size() == 0 &&
           wb_expect.size() == 0 && l1_expect.size() == 0 && l1_queue.size() == 0;
  endfunction

  task automatic drain();
    while (!quiet())
      @(posedge clk);
    wait_cycles(20);
  endtask

  task automatic wait_issued();
    while (plan.size() > 0 || issue_presenting)
      @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (rst_n && !quiet() && !l1_hold_writes && !issue_pause && hold_state != 1 &&
        cycle - last_progress > 3000) begin
      fail($sformatf("no progress for 3000 cycles: plan %0d beats %0d writebacks %0d L1 expected %0d L1 outstanding %0d",
                     plan.size(), beats.size(), wb_expect.size(), l1_expect.size(),
                     l1_queue.size()));
      finish_run_now();
    end
  end

  task automatic finish_run_now();
    $display("BENCH FAIL test %s seed %0d: %0d errors", test_name, seed, errors);
    $finish;
  endtask

  // resets

  task automatic core_reset_pulse(real length_ns);
    rst_n = 0;
    core_fall_time = $realtime;
    core_partners_reset();
    #(length_ns);
    rst_n = 1;
    core_rise_time = $realtime;
  endtask

  // both resets at their minimum length
  task automatic power_on_reset();
    rst_n = 0;
    reg_rst_n = 0;
    core_partners_reset();
    #(50.0);
    rst_n = 1;
    reg_rst_n = 1;
    hold_state = 0;
    wait_cycles(8);
  endtask

  task automatic final_checks();
    int mismatches = 0;
    bit [33:0] lines[$];
    bit [31:0] stalls;
    drain();
    if (hold_state != 0) begin
      register_write(0, 0);
      hold_state = 0;
    end
    foreach (l1_mem[line])
      lines.push_back(line);
    foreach (ref_mem[line])
      if (!l1_mem.exists(line))
        lines.push_back(line);
    foreach (lines[i])
      if (!undefined_lines.exists(lines[i]) && l1_line(lines[i]) != ref_line(lines[i])) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("line %h in L1 differs from the reference memory", lines[i]));
      end
    register_expect(1, 32'd1, "status at the end");
    register_expect(2, 32'(loads_done), "loads at the end");
    register_expect(3, 32'(stores_issued), "stores at the end");
    register_access(0, 4, 0, stalls);
    $display("%0d scoreboard stall cycles", stalls);
    if (loads_done != loads_issued)
      fail($sformatf("%0d loads issued, %0d written back", loads_issued, loads_done));
  endtask

  task automatic end_run();
    final_checks();
    $display("%0d requests, %0d L1 requests, %0d cycles", requests_issued, l1_accepted, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s seed %0d: %0d errors", test_name, seed, errors);
    $finish;
  endtask

  // surfaces

  longint unsigned next_base = 40'h01_0000_0000;

  function automatic view_t new_view(bit [6:0] format, bit [1:0] tiling, int width, int height,
                                     int layers, int slack = -1);
    view_t view = make_view(next_base, format, tiling, width, height, layers, slack);
    if (next_base >= 40'hf0_0000_0000)
      fail("surfaces fill the address space");
    return view;
  endfunction

  // background traffic over a set of surfaces

  view_t traffic_views[$];
  bit traffic_on = 0;
  int traffic_store_percent = 40;
  int hot_percent = 40;

  task automatic traffic_process();
    while (traffic_on) begin
      if (rst_n && plan.size() < 3) begin
        view_t view = traffic_views[$urandom_range(traffic_views.size() - 1)];
        if (chance(hot_percent))
          plan_request(hot_request(view, chance(traffic_store_percent)));
        else
          plan_request(random_request(view, chance(traffic_store_percent)));
      end
      @(posedge clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      traffic_process();
    join_none
  endtask

  function automatic void add_traffic_views(int count);
    for (int i = 0; i < count; i++)
      traffic_views.push_back(new_view(random_format(), 2'($urandom),
                                       chance(25) ? $urandom_range(1, 65535) : $urandom_range(1, 200),
                                       chance(25) ? $urandom_range(1, 65535) : $urandom_range(1, 120),
                                       chance(30) ? $urandom_range(100, 65535) : $urandom_range(1, 3)));
  endfunction

  function automatic void random_backpressure();
    issue_gap_percent = $urandom_range(0, 40);
    store_gap_percent = chance(20) ? $urandom_range(60, 90) : $urandom_range(0, 40);
    wb_ready_percent = $urandom_range(50, 100);
    l1_ready_percent = $urandom_range(50, 100);
    l1_valid_percent = $urandom_range(60, 100);
    l1_latency_min = $urandom_range(1, 10);
    l1_latency_max = l1_latency_min + $urandom_range(0, 40);
    l1_burst_delay = chance(30) ? $urandom_range(10, 60) : 0;
    store_policy = $urandom_range(0, 1);
    store_delay = $urandom_range(0, 20);
    wb_stall_per_mille = chance(60) ? 5 : 0;
  endfunction

  function automatic void no_backpressure();
    issue_gap_percent = 0;
    store_gap_percent = 0;
    wb_ready_percent = 100;
    l1_ready_percent = 100;
    l1_valid_percent = 100;
    l1_latency_min = 8;
    l1_latency_max = 8;
    l1_burst_delay = 0;
    store_policy = 0;
    store_delay = 0;
    wb_stall_per_mille = 0;
  endfunction

  // sustained load stream

  task automatic test_workload();
    view_t view = new_view(make_format(0, 0, 2), 2'd0, 1024, 64, 1, 0);
    real interval;
    int count;
    no_backpressure();
    l1_latency_min = 12;
    l1_latency_max = 12;
    record_loads = 1;
    for (int i = 0; i < 1600; i++) begin
      request_t request = new_request(view, 0, 32'hffffffff);
      int x0 = 16 * $urandom_range(63);
      int y0 = $urandom_range(63);
      int x1 = 16 * $urandom_range(63);
      int y1 = (y0 + $urandom_range(1, 63)) % 64;
      for (int lane = 0; lane < 16; lane++) begin
        set_lane(request, lane, x0 + lane, y0);
        set_lane(request, lane + 16, x1 + lane, y1);
      end
      plan_request(request);
      while (plan.size() > 8)
        @(posedge clk);
    end
    drain();
    count = load_done_cycles.size();
    interval = count > 1 ? real'(load_done_cycles[count - 1] - load_done_cycles[0]) / (count - 1) : 0.0;
    $display("FIGURE load_interval_cycles %0.3f", interval);
    if (count != 1600 || interval > 2.0)
      fail($sformatf("%0d loads written back, one every %0.3f cycles; the specification allows 2", count,
                     interval));
    register_expect(4, 0, "stalls with loads alone");
  endtask

  // latency

  // A store is timed from its issue handshake or from the transfer of its last data beat,
  // whichever is later, because no line can leave before its data.
  function automatic void judge_latency(request_t request, int number, string timing, ref int worst);
    longint start = last_issue_cycle;
    string kind = request.store ? "store" : "load";
    string event_name = "issue handshake";
    int latency;
    if (request.store && store_beats_left[number] != 0)
      fail($sformatf("store %0d: first L1 request before its last data beat", number));
    if (request.store && last_beat_cycle > start) begin
      start = last_beat_cycle;
      event_name = "last data beat";
    end
    latency = first_l1_cycle < 0 ? 1000 : int'(first_l1_cycle - start);
    $display("%5s format %h tiling %0d mask %h%s: %0d cycles", kind, request.surface.format,
             request.surface.tiling, request.mask, timing, latency);
    if (request.store ? latency > 11 : latency != 11)
      fail($sformatf("%s format %h%s: l1_req_valid rose %0d cycles after the %s, the specification gives %s11",
                     kind, request.surface.format, timing, latency, event_name,
                     request.store ? "at most " : "exactly "));
    if (latency > worst)
      worst = latency;
  endfunction

  task automatic wait_first_l1();
    int wait_count = 0;
    while (first_l1_cycle < 0 && wait_count < 100) begin
      @(posedge clk);
      wait_count++;
    end
  endtask

  task automatic measure_issue(input request_t request, ref int worst);
    int number = stores_planned;
    string timing = "";
    drain();
    wait_cycles(30);
    plan_request(request);
    wait_issued();
    wait_first_l1();
    if (request.store && (!store_first_beat.exists(number) ||
                          store_first_beat[number] != last_issue_cycle))
      fail($sformatf("store %0d: first data beat was not transferred with its issue", number));
    if (request.store)
      timing = $sformatf(", last data beat %0d cycles after the issue", last_beat_cycle - last_issue_cycle);
    judge_latency(request, number, timing, worst);
  endtask

  // every beat is taken, and the store follows 5 cycles after the last
  task automatic measure_ahead(input request_t request, ref int worst);
    int wait_count = 0;
    int number = stores_planned;
    drain();
    issue_pause = 1;
    plan_request(request);
    while (store_beats_left[number] != 0 && wait_count < 100) begin
      @(posedge clk);
      wait_count++;
    end
    // the issue handshake comes two cycles after the release
    wait_cycles(3);
    issue_pause = 0;
    wait_issued();
    wait_first_l1();
    if (last_beat_cycle >= last_issue_cycle)
      fail($sformatf("store %0d: data beats not all transferred before its issue", number));
    judge_latency(request, number, $sformatf(", data %0d cycles ahead", last_issue_cycle - last_beat_cycle),
                  worst);
  endtask

  task automatic test_latency();
    int worst = 0;
    int passthrough = -1;
    bit [6:0] formats[6];
    formats[0] = make_format(0, 0, 2);
    formats[1] = make_format(4, 2, 0);
    formats[2] = make_format(4, 2, 2);
    formats[3] = make_format(5, 0, 0);
    formats[4] = make_format(0, 0, 0);
    formats[5] = make_format(4, 1, 1);
    no_backpressure();
    l1_latency_min = 5;
    l1_latency_max = 5;
    store_policy = 2;
    for (int i = 0; i < 6; i++) begin
      view_t view = new_view(formats[i], 2'(i % 4), 64, 64, 1);
      measure_issue(cluster_request(view, 0, 32'hffffffff), worst);
      measure_issue(cluster_request(view, 1, 32'hffffffff), worst);
      measure_issue(cluster_request(view, 1, 32'h00000001), worst);
    end

    // store data ahead of the issue
    store_policy = 0;
    for (int i = 0; i < 6; i++) begin
      view_t view = new_view(formats[i], 2'd0, 64, 64, 1);
      measure_ahead(cluster_request(view, 1, 32'hffffffff), worst);
    end

    // The release of an uncontended load waits only for the spacing after the previous load,
    // which an idle unit has long met, so its writeback latency must not depend on how long
    // the unit was idle.
    for (int i = 0; i < 2; i++) begin
      view_t view = new_view(formats[i == 0 ? 0 : 5], 2'd0, 64, 64, 1);
      request_t request = cluster_request(view, 0, 32'hffffffff);
      int first_latency = -1;
      for (int idle = 0; idle < 8; idle++) begin
        int latency;
        int wait_count = 0;
        longint done = loads_done;
        drain();
        wait_cycles(idle);
        plan_request(request);
        wait_issued();
        while (loads_done == done && wait_count < 200) begin
          @(posedge clk);
          wait_count++;
        end
        latency = int'(first_beat_cycle - last_issue_cycle);
        if (first_latency < 0)
          first_latency = latency;
        else if (latency != first_latency)
          fail($sformatf("load format %h after %0d more idle cycles: first writeback %0d cycles after the issue, %0d after the least idle",
                         view.surface.format, idle, latency, first_latency));
      end
      $display("load format %h: first writeback %0d cycles after the issue", view.surface.format,
               first_latency);
    end
    for (int delay = 0; delay < 4; delay++)
      if (tex_match[delay] == tex_checks && tex_checks > 0)
        passthrough = delay;
    $display("FIGURE issue_to_l1_cycles %0d", worst);
    $display("FIGURE passthrough_cycles %0d", passthrough);
    if (passthrough != 2)
      fail("pass-through delay is not 2 cycles");
  endtask

  // reserved codes of 8-bit channels and count 3

  task automatic test_reserved();
    bit [6:0] codes[6] = '{7'h03, 7'h13, 7'h23, 7'h33, 7'h43, 7'h73};
    no_backpressure();
    foreach (codes[i])
      for (int ahead = 0; ahead < 2; ahead++) begin
        view_t view = new_view(make_format(2, 2, 0), 2'd0, 64, 8, 2, 0);
        request_t reserved_store = new_request(view, 1, 32'hffffffff);
        request_t reserved_load;
        request_t store;
        request_t load;
        for (int lane = 0; lane < 32; lane++)
          set_lane(reserved_store, lane, lane, 0);
        reserved_store.surface.format = codes[i];
        reserved_store.layer = 16'd1;
        reserved_load = reserved_store;
        reserved_load.store = 0;
        store = new_request(view, 1, 32'hffffffff);
        for (int lane = 0; lane < 32; lane++)
          set_lane(store, lane, lane, 1);
        store.layer = 16'd0;
        load = store;
        load.store = 0;
        store_policy = ahead ? 0 : 2;
        if (ahead) begin
          issue_pause = 1;
          plan_request(reserved_store);
          wait_cycles(10);
          issue_pause = 0;
        end else begin
          plan_request(reserved_store);
        end
        plan_request(store);
        plan_request(load);
        plan_request(reserved_load);
        drain();
      end
    store_policy = 0;
  endtask

  // load rate with texel SRAM traffic and mixed conversion steps

  task automatic stream_loads(bit [6:0] formats[$], int count, int stall_after, int first_judged,
                              bit random_order, string what);
    view_t views[$];
    real interval;
    int done;
    foreach (formats[i])
      views.push_back(new_view(formats[i], 2'd0, 64, 64, 1, 0));
    load_done_cycles.delete();
    record_loads = 1;
    fork
      begin
        if (stall_after > 0) begin
          while (load_done_cycles.size() < stall_after)
            @(posedge clk);
          wb_stall_until = cycle + 2;
        end
      end
    join_none
    for (int i = 0; i < count; i++) begin
      view_t view = views[random_order ? $urandom_range(formats.size() - 1) : i % formats.size()];
      request_t request = new_request(view, 0, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(request, lane, lane, i % 64);
      plan_request(request);
      while (plan.size() > 8)
        @(posedge clk);
    end
    drain();
    record_loads = 0;
    done = load_done_cycles.size();
    interval = done > first_judged + 1 ?
               real'(load_done_cycles[done - 1] - load_done_cycles[first_judged]) /
               (done - 1 - first_judged) : 0.0;
    $display("%s: %0d loads, one every %0.3f cycles from load %0d", what, done, interval,
             first_judged);
    // In a mix the first and last loads judged may differ by one conversion step and one
    // beat, which moves their last beats by up to 2 cycles whatever the rate.
    if (done != count || (done > first_judged + 1 &&
        load_done_cycles[done - 1] - load_done_cycles[first_judged] >
        2 * (done - 1 - first_judged) + (formats.size() > 1 ? 2 : 0)))
      fail($sformatf("%s: %0d loads written back, one every %0.3f cycles from load %0d; the specification allows 2",
                     what, done, interval, first_judged));
  endtask

  task automatic test_recovery();
    bit [6:0] formats[$];
    real interval;
    no_backpressure();
    l1_latency_min = 6;
    l1_latency_max = 6;

    // a short writeback stall within a stream of two-line loads
    formats = '{make_format(0, 0, 2)};
    stream_loads(formats, 260, 31, 100, 0, "RGBA8 after a stall");
    formats = '{make_format(4, 1, 1)};
    stream_loads(formats, 260, 31, 100, 0, "RG16F after a stall");

    // every line answered while wb_ready is low, then one beat a cycle
    begin
      view_t view = new_view(make_format(0, 0, 2), 2'd0, 64, 64, 1, 0);
      load_done_cycles.delete();
      wb_stall_until = 64'h7fff_ffff_ffff;
      for (int i = 0; i < 30; i++) begin
        request_t request = new_request(view, 0, 32'hffffffff);
        for (int lane = 0; lane < 32; lane++)
          set_lane(request, lane, lane, i % 64);
        plan_request(request);
      end
      wait_issued();
      while (l1_expect.size() > 0 || l1_queue.size() > 0)
        @(posedge clk);
      wait_cycles(40);
      record_loads = 1;
      wb_stall_until = cycle;
      drain();
      record_loads = 0;
      interval = load_done_cycles.size() == 30 ?
                 real'(load_done_cycles[29] - load_done_cycles[0]) / 29 : 0.0;
      $display("30 held loads: one every %0.3f cycles once wb_ready is high", interval);
      if (load_done_cycles.size() != 30 || interval > 2.0)
        fail($sformatf("30 held two-beat loads: %0d written back, one every %0.3f cycles once wb_ready rose; one beat a cycle gives 2",
                       load_done_cycles.size(), interval));
    end
  endtask

  task automatic test_mixed();
    bit [6:0] formats[$];
    no_backpressure();
    l1_latency_min = 6;
    l1_latency_max = 6;
    formats = '{make_format(0, 0, 2), make_format(4, 1, 1)};
    stream_loads(formats, 100, 0, 0, 0, "RGBA8 and RG16F alternating");
    formats = '{make_format(5, 0, 0), make_format(0, 1, 1)};
    stream_loads(formats, 100, 0, 0, 0, "RGB10A2 and RG16 alternating");
    formats = '{make_format(0, 0, 2), make_format(1, 0, 2), make_format(2, 0, 2),
                make_format(3, 0, 2), make_format(0, 1, 1), make_format(1, 1, 1),
                make_format(2, 1, 1), make_format(3, 1, 1), make_format(4, 1, 1),
                make_format(2, 2, 0), make_format(3, 2, 0), make_format(4, 2, 0),
                make_format(5, 0, 0), make_format(6, 0, 0)};
    stream_loads(formats, 200, 0, 0, 1, "random mix");
  endtask

  // formats and tilings

  task automatic plan_bounded(request_t request, int limit = 6);
    plan_request(request);
    while (plan.size() > limit)
      @(posedge clk);
  endtask

  task automatic format_round_trip(view_t view);
    request_t store = new_request(view, 1, chance(70) ? 32'hffffffff : $urandom);
    request_t load;
    int width = view.surface.width;
    int height = view.surface.height;
    for (int lane = 0; lane < 32; lane++) begin
      case (lane % 8)
        0: set_lane(store, lane, random_coordinate(width), random_coordinate(height));
        1: set_lane(store, lane, width - 1, $urandom_range(height - 1));
        2: set_lane(store, lane, width + $urandom_range(3), $urandom_range(height - 1));
        3: set_lane(store, lane, $urandom_range(width - 1), 65535);
        4: set_lane(store, lane, 0, 0);
        5: set_lane(store, lane, 65535, 65535);
        default: set_lane(store, lane, $urandom_range(width - 1), $urandom_range(height - 1));
      endcase
    end
    plan_bounded(store);
    load = store;
    load.store = 0;
    load.mask = 32'hffffffff;
    load.tag = 8'($urandom);
    plan_bounded(load);
    load = cluster_request(view, 0, random_mask());
    plan_bounded(load);
  endtask

  // layer offsets over the full widths of layer, layer stride and base

  // a small surface of a random format with this base and stride, its lanes near one point
  function automatic request_t layer_request(bit store, bit [15:0] layer, bit [31:0] stride,
                                             bit [39:0] base);
    /* verilator no_inline_task */
    longint unsigned unused_base = 0;
    view_t view = make_view(unused_base, random_format(), 2'($urandom), $urandom_range(1, 40),
                            $urandom_range(1, 20), 1);
    request_t request;
    view.surface.base = base;
    view.surface.layer_stride = stride;
    request = cluster_request(view, store, chance(80) ? 32'hffffffff : ($urandom | 32'd1));
    request.layer = layer;
    return request;
  endfunction

  // inverse of an odd number modulo 2^64
  function automatic longint unsigned odd_inverse(longint unsigned value);
    longint unsigned inverse = value;
    for (int step = 0; step < 6; step++)
      inverse = inverse * (64'd2 - value * inverse);
    return inverse;
  endfunction

  function automatic bit [39:0] random_base();
    return {8'($urandom), 32'($urandom)};
  endfunction

  task automatic layer_offset_cases();
    bit [15:0] layers[4] = '{16'd0, 16'd1, 16'h8000, 16'hffff};
    bit [31:0] strides[4] = '{32'd0, 32'h40, 32'h8000_0000, 32'hffff_ffc0};
    longint unsigned line_mask = (64'd1 << 34) - 1;
    random_backpressure();

    // extremes, with the ignored low bits set at random
    foreach (layers[i])
      foreach (strides[j])
        for (int high = 0; high < 2; high++)
          plan_bounded(layer_request(0, layers[i], strides[j] | 32'($urandom_range(63)),
                                     high ? 40'hff_ffff_ffc0 | 40'($urandom_range(63)) :
                                            40'($urandom_range(63))));

    // Layer times stride is 2^m - 1 lines, found as an odd layer whose quotient fits the
    // stride field. A base of one line then carries from bit 0 into bit m, and a base of
    // 2^34 - 2^m + 1 lines carries out of bit 33 and wraps the layer base to zero.
    for (int m = 1; m <= 34; m++) begin
      longint unsigned target = (64'd1 << m) - 1;
      longint unsigned stride_lines = 0;
      int layer = 0;
      for (int odd = 1; odd < 65536 && layer == 0; odd += 2) begin
        stride_lines = (target * odd_inverse(64'(odd))) & line_mask;
        if (stride_lines < (64'd1 << 26))
          layer = odd;
      end
      if (layer == 0) begin
        fail($sformatf("no layer and stride give a product of 2^%0d - 1 lines", m));
        continue;
      end
      plan_bounded(layer_request(0, 16'(layer), {stride_lines[25:0], 6'($urandom)},
                                 {34'd1, 6'($urandom)}));
      plan_bounded(layer_request(0, 16'(layer), {stride_lines[25:0], 6'($urandom)},
                                 {34'((64'd1 << 34) - target), 6'($urandom)}));
    end

    // runs of ones in layer and stride, whose partial products carry across every nibble
    for (int i = 1; i <= 16; i++)
      for (int j = 1; j <= 26; j++)
        plan_bounded(layer_request(0, 16'((32'd1 << i) - 1), {26'((32'd1 << j) - 1), 6'($urandom)},
                                   random_base()));

    // random over the whole ranges
    for (int i = 0; i < 300; i++)
      plan_bounded(layer_request(0, 16'($urandom), $urandom, random_base()));
    drain();

    // stores, each read back before the next
    for (int i = 0; i < 24; i++) begin
      request_t store = layer_request(1, 16'($urandom), $urandom, random_base());
      request_t load = store;
      load.store = 0;
      load.tag = 8'($urandom);
      plan_request(store);
      plan_request(load);
      drain();
    end
  endtask

  task automatic test_formats();
    bit [6:0] format;
    view_t view;
    random_backpressure();
    l1_latency_max = l1_latency_min + 10;
    for (int kind = 0; kind < 7; kind++)
      for (int size = 0; size < 4; size++)
        for (int count = 0; count < 4; count++) begin
          format = make_format(kind, size, count);
          if (format_reserved(format))
            continue;
          if (kind >= 5 && !(size == 0 && count == 0) && !chance(20))
            continue;
          for (int tiling = 0; tiling < 4; tiling++) begin
            int width = chance(20) ? 1 : $urandom_range(1, tiling == 1 ? 80 : 40);
            int height = chance(20) ? 1 : $urandom_range(1, 40);
            view = new_view(format, 2'(tiling), width, height, $urandom_range(1, 2));
            format_round_trip(view);
            format_round_trip(view);
          end
        end

    // large surfaces
    view = new_view(make_format(2, 0, 0), 2'd0, 65535, 4000, 1);
    format_round_trip(view);
    view = new_view(make_format(4, 2, 2), 2'd0, 65535, 8, 1, 0);
    format_round_trip(view);
    view = new_view(make_format(0, 0, 2), 2'd2, 8000, 300, 2);
    format_round_trip(view);
    view = new_view(make_format(4, 1, 1), 2'd1, 1000, 700, 3);
    format_round_trip(view);

    // address wrap
    view = new_view(make_format(0, 0, 2), 2'd0, 64, 32, 2, 0);
    view.surface.base = 40'hff_ffff_f800;
    format_round_trip(view);
    format_round_trip(view);

    // empty requests
    for (int i = 0; i < 12; i++) begin
      view = new_view(random_format(), 2'($urandom), i % 3 == 0 ? 0 : $urandom_range(1, 30),
                       i % 3 == 1 ? 0 : $urandom_range(1, 30), 1);
      plan_bounded(random_request(view, chance(50)));
      view = new_view(random_format(), 2'($urandom), 20, 20, 1);
      plan_bounded(new_request(view, chance(50), 32'd0));
      plan_bounded(random_request(view, 0));
    end

    // Reserved format codes complete in order but their data is undefined. Every lane
    // addresses texel (0, 0), so the line does not depend on the texel size.
    for (int i = 0; i < 8; i++) begin
      request_t request;
      view = new_view(make_format(0, 0, 2), 2'($urandom), 16, 16, 1);
      do
        format = 7'($urandom);
      while (!format_reserved(format));
      view.surface.format = format;
      request = new_request(view, 0, random_mask());
      plan_bounded(request);
      plan_bounded(random_request(traffic_views.size() > 0 ? traffic_views[0] :
                                  new_view(make_format(0, 0, 2), 2'd0, 16, 16, 1), 0));
    end
    drain();

    // stores of mixed formats back to back, then their loads
    no_backpressure();
    for (int round = 0; round < 4; round++) begin
      request_t stores[$];
      for (int i = 0; i < 12; i++) begin
        request_t request;
        view = new_view(random_format(), 2'($urandom), $urandom_range(8, 64), $urandom_range(8, 64), 1);
        request = cluster_request(view, 1, chance(80) ? 32'hffffffff : random_mask());
        stores.push_back(request);
        plan_request(request);
      end
      foreach (stores[i]) begin
        request_t load = stores[i];
        load.store = 0;
        plan_request(load);
      end
      drain();
    end

    // Limit values go to every lane and both converter slots, each lane at its own texel so
    // that no lane hides another. UNORM, SNORM and RGB10A2 take every value in every lane
    // and channel.
    for (int kind = 0; kind < 7; kind++)
      for (int size = 0; size < 3; size++)
        for (int count = 0; count < 3; count++) begin
          int rounds = (kind <= 1 || kind == 5) ? 16 : 4;
          format = make_format(kind, size, count);
          if (format_reserved(format) || (kind >= 5 && (size != 0 || count != 0)))
            continue;
          view = new_view(format, 2'd0, 32, rounds, 1);
          for (int round = 0; round < rounds; round++) begin
            request_t store = new_request(view, 1, 32'hffffffff);
            request_t load;
            for (int lane = 0; lane < 32; lane++) begin
              set_lane(store, lane, lane, round);
              for (int b = 0; b < register_count(format); b++)
                store.data[b][32 * lane +: 32] = limit_register(format, b, lane + round);
            end
            plan_bounded(store);
            load = store;
            load.store = 0;
            load.tag = 8'($urandom);
            plan_bounded(load);
          end
        end
    drain();

    layer_offset_cases();
  endtask

  task automatic register_live_checks();
    while (traffic_on) begin
      register_transfer transfer = new;
      bit [31:0] stores_bound;
      wait_cycles($urandom_range(100, 400));
      transfer.write = 0;
      transfer.address = 2;
      register_start(transfer);
      register_wait(transfer);
      if (transfer.rdata < 32'(transfer.loads_at_request) || transfer.rdata > 32'(transfer.loads_at_ack))
        fail($sformatf("LOADS read %0d during traffic, outside %0d to %0d", transfer.rdata,
                       transfer.loads_at_request, transfer.loads_at_ack));
      transfer = new;
      transfer.address = 3;
      register_start(transfer);
      register_wait(transfer);
      if (transfer.rdata > 32'(transfer.stores_at_ack))
        fail($sformatf("STORES read %0d during traffic, above %0d", transfer.rdata,
                       transfer.stores_at_ack));
      transfer = new;
      transfer.address = 1;
      register_start(transfer);
      register_wait(transfer);
      if (transfer.rdata[12:8] > 16 || transfer.rdata[31:13] != 0 || transfer.rdata[7:1] != 0)
        fail($sformatf("STATUS read %h during traffic", transfer.rdata));
    end
  endtask

  task automatic test_random();
    view_t owner;
    traffic_views.delete();
    add_traffic_views(5);
    owner = new_view(make_format(0, 0, 2), 2'd0, 200, 100, 2, 2);
    traffic_views.push_back(owner);
    traffic_views.push_back(alias_view(next_base, owner, make_format(2, 2, 0), 2'd2));
    traffic_views.push_back(alias_view(next_base, owner, make_format(0, 0, 2), 2'd1));
    traffic_views.push_back(alias_view(next_base, owner, make_format(4, 1, 1), 2'd0));
    traffic_views.push_back(new_view(random_format(), 2'd0, 0, 10, 1));
    random_backpressure();
    start_traffic();
    fork
      register_live_checks();
    join_none
    for (int phase = 0; phase < 12; phase++) begin
      wait_cycles(700);
      random_backpressure();
      traffic_store_percent = $urandom_range(10, 90);
    end
    traffic_on = 0;
    drain();
  endtask

  // ordering cases

  // all lanes, or the lanes of the half, column or slice that holds lane
  function automatic bit [31:0] group_mask(int lane);
    bit [31:0] mask;
    int kind = $urandom_range(4);
    for (int other = 0; other < 32; other++)
      case (kind)
        0: mask[other] = 1'b1;
        1: mask[other] = (other / 8) % 2 == (lane / 8) % 2;
        2: mask[other] = (other / 4) % 4 == (lane / 4) % 4;
        3: mask[other] = other / 4 == lane / 4;
        default: mask[other] = other == lane;
      endcase
    return mask;
  endfunction

  task automatic test_hazards();
    view_t view;
    view_t views[2];
    request_t alias_loads[$];
    view_t owner;
    view_t other;
    request_t request;
    request_t load;
    int accepted;
    int lines;
    no_backpressure();
    l1_latency_min = 30;
    l1_latency_max = 40;

    // several lanes on one texel
    for (int i = 0; i < 4; i++) begin
      view = new_view(i < 2 ? make_format(0, 0, 2) : make_format(4, 2, 2), 2'(i % 3), 256, 4, 1);
      request = new_request(view, 1, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        case (lane % 4)
          0: set_lane(request, lane, 255, 0);
          1: set_lane(request, lane, 256 + $urandom_range(65279), 0);
          2: set_lane(request, lane, 65535, $urandom_range(1) ? 65535 : 3);
          default: set_lane(request, lane, 10 + lane / 8, 1);
        endcase
      plan_request(request);
      load = request;
      load.store = 0;
      load.tag = 8'($urandom);
      plan_request(load);
      load = new_request(view, 0, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(load, lane, 250 + lane % 8, lane / 8);
      plan_request(load);
    end
    drain();

    // full scoreboard
    for (int variant = 0; variant < 2; variant++) begin
      view = new_view(make_format(0, 0, 2), 2'd2, 128, 128, 1, 0);
      l1_hold_writes = 1;
      accepted = l1_accepted;
      lines = 0;
      for (int i = 0; i < 16; i++) begin
        request = new_request(view, 1, 32'hffffffff);
        for (int lane = 0; lane < 32; lane++)
          set_lane(request, lane, 8 * (i % 4) + lane % 8, 8 * (i / 4) + lane / 8 % 2);
        plan_request(request);
        lines += line_count(request);
      end
      request = new_request(view, 1, 32'h0000ffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(request, lane, variant == 0 ? 100 + lane % 4 : 3 + lane % 4,
                 variant == 0 ? 100 + lane / 4 : lane / 4);
      plan_request(request);
      load = request;
      load.store = 0;
      load.mask = 32'hffffffff;
      plan_request(load);
      wait_issued();
      wait_cycles(150);
      if (l1_accepted - accepted != lines)
        fail($sformatf("%0d L1 requests with sixteen stores pending, expected %0d",
                       l1_accepted - accepted, lines));
      register_expect(1, 32'd16 << 8, "status with sixteen stores pending");
      l1_hold_writes = 0;
      drain();
    end

    // Loads queued behind a store that waits for a free entry, each load reading the bytes of
    // one pending store through a view of the same base whose pitch differs in bit 9 alone.
    // The writes are acknowledged one at a time, so every load must wait for its own store.
    // Five loads fill the five request queue entries, whatever the write pointer.
    view = new_view(make_format(0, 0, 2), 2'd2, 128, 128, 1, 0);
    l1_hold_writes = 1;
    l1_writes_released = 0;
    accepted = l1_accepted;
    lines = 0;
    for (int i = 0; i < 11; i++) begin
      request = new_request(view, 1, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(request, lane, 8 * (i % 4) + lane % 8, 8 * (i / 4) + lane / 8 % 2);
      plan_request(request);
      lines += line_count(request);
    end
    for (int i = 0; i < 5; i++) begin
      views[0] = new_view(make_format(0, 0, 2), 2'd0, 64, 4, 1, 0);
      views[0].surface.pitch = {16'd16, views[0].surface.pitch[3:0]};
      views[0].surface.layer_stride = 32'h1000;
      request = new_request(views[0], 1, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(request, lane, lane, 1);
      plan_request(request);
      lines += line_count(request);
      load = new_request(views[0], 0, 32'hffffffff);
      load.surface.pitch = {16'd48, views[0].surface.pitch[3:0]};
      load.surface.width = 16'd128;
      load.surface.height = 16'd2;
      for (int lane = 0; lane < 32; lane++)
        set_lane(load, lane, 64 + lane, 0);
      alias_loads.push_back(load);
    end
    request = new_request(view, 1, 32'hffffffff);
    for (int lane = 0; lane < 32; lane++)
      set_lane(request, lane, 24 + lane % 8, 24 + lane / 8 % 2);
    plan_request(request);
    foreach (alias_loads[i])
      plan_request(alias_loads[i]);
    wait_issued();
    wait_cycles(100);
    if (l1_accepted - accepted != lines)
      fail($sformatf("%0d L1 requests with sixteen stores pending, expected %0d",
                     l1_accepted - accepted, lines));
    for (int i = 0; i < lines; i++) begin
      l1_writes_released = 1;
      wait_cycles(40);
    end
    l1_hold_writes = 0;
    drain();

    // one lane at each edge of the tile rectangle
    views[0] = new_view(make_format(0, 0, 2), 2'd2, 512, 512, 4096);
    views[1] = new_view(make_format(2, 0, 0), 2'd2, 65535, 65535, 4);
    for (int lane = 0; lane < 32; lane++)
      for (int side = 0; side < 4; side++) begin
        int tiles_x = (views[lane % 2].surface.width + 7) / 8;
        int tiles_y = (views[lane % 2].surface.height + 7) / 8;
        int reach = lane % 2 ? 60 : 6;
        int tile_x = $urandom_range(reach + 10, tiles_x - reach - 10);
        int tile_y = $urandom_range(reach + 10, tiles_y - reach - 10);
        int step = $urandom_range(1, reach);
        int far_x = side == 0 ? tile_x - step : side == 1 ? tile_x + step : tile_x;
        int far_y = side == 2 ? tile_y - step : side == 3 ? tile_y + step : tile_y;
        int beyond_x = far_x + (side == 0 ? -4 : side == 1 ? 4 : 0);
        int beyond_y = far_y + (side == 2 ? -4 : side == 3 ? 4 : 0);
        int load_lane = $urandom_range(31);
        request = new_request(views[lane % 2], 1, group_mask(lane));
        for (int other = 0; other < 32; other++)
          set_lane(request, other, 8 * tile_x + $urandom_range(7), 8 * tile_y + $urandom_range(7));
        set_lane(request, lane, 8 * far_x + $urandom_range(7), 8 * far_y + $urandom_range(7));
        plan_request(request);
        load = new_request(views[lane % 2], 0, group_mask(load_lane));
        load.layer = request.layer;
        for (int other = 0; other < 32; other++)
          set_lane(load, other, 8 * beyond_x + $urandom_range(7), 8 * beyond_y + $urandom_range(7));
        set_lane(load, load_lane, request.x[16 * lane +: 16], request.y[16 * lane +: 16]);
        plan_request(load);
      end
    drain();

    // late store clamped into the last tile column
    store_policy = 1;
    for (int i = 0; i < 4; i++) begin
      view = new_view(make_format(0, 0, 2), 2'(i % 3), 100, 50, 1);
      store_delay = 60;
      request = new_request(view, 1, 32'h00000001);
      set_lane(request, 0, i < 2 ? 200 + 100 * i : 37, i < 2 ? 9 : 65535);
      plan_request(request);
      load = new_request(view, 0, 32'h00000003);
      set_lane(load, 0, i < 2 ? 99 : 37, i < 2 ? 9 : 49);
      set_lane(load, 1, i < 2 ? 98 : 36, i < 2 ? 9 : 49);
      plan_request(load);
      drain();
    end
    store_delay = 0;
    store_policy = 0;

    // views with one base
    owner = new_view(make_format(0, 0, 2), 2'd0, 64, 32, 2, 1);
    for (int i = 0; i < 8; i++) begin
      case (i % 4)
        0: other = alias_view(next_base, owner, make_format(2, 2, 0), 2'd0);
        1: other = alias_view(next_base, owner, make_format(0, 0, 2), 2'd2);
        2: other = alias_view(next_base, owner, make_format(0, 0, 2), 2'd1);
        default: begin
          other = owner;
          other.surface.layer_stride = owner.surface.layer_stride + 32'd64;
          other.surface.base[5:0] = 6'($urandom);
        end
      endcase
      request = new_request(i < 4 ? owner : other, 1, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(request, lane, lane % 16, lane / 16);
      request.layer = 0;
      plan_request(request);
      load = new_request(i < 4 ? other : owner, 0, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(load, lane, lane % 8, lane / 8);
      load.layer = 0;
      plan_request(load);
      load = new_request(i < 4 ? owner : other, 0, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(load, lane, lane % 16, lane / 16);
      load.layer = 0;
      plan_request(load);
    end
    drain();

    // load then store, store then store
    view = new_view(make_format(3, 1, 1), 2'd0, 40, 40, 1);
    for (int i = 0; i < 6; i++) begin
      request = cluster_request(view, i % 2, 32'hffffffff);
      plan_request(request);
      request = new_request(view, 1, 32'hffffffff);
      request.x = plan[plan.size() - 1].x;
      request.y = plan[plan.size() - 1].y;
      plan_request(request);
    end
    drain();

    // empty requests between normal ones
    traffic_views.delete();
    add_traffic_views(3);
    for (int i = 0; i < 40; i++) begin
      view = traffic_views[i % 3];
      if (i % 4 == 1)
        view.surface.width = 0;
      if (i % 4 == 2)
        view.surface.height = 0;
      request = random_request(view, chance(50));
      if (i % 4 == 3)
        request.mask = 0;
      plan_request(request);
      plan_request(random_request(traffic_views[$urandom_range(2)], chance(50)));
    end
    drain();
  endtask

  // one-line and split loads

  task automatic test_oneline();
    bit [6:0] formats[8] = '{7'h02, 7'h00, 7'h45, 7'h46, 7'h4a, 7'h50, 7'h60, 7'h06};
    no_backpressure();
    l1_latency_min = 1;
    l1_latency_max = 1;
    l1_burst_delay = 30;
    for (int i = 0; i < 320; i++) begin
      view_t view;
      request_t request;
      int per_line;
      int x0;
      int y0;
      if (i % 40 == 0)
        traffic_views.push_back(new_view(formats[(i / 40) % 8], 2'd0, 256, 64, 1));
      view = traffic_views[traffic_views.size() - 1];
      per_line = 64 / texel_bytes(view.surface.format);
      x0 = per_line * $urandom_range(256 / per_line - 1);
      y0 = $urandom_range(62);
      request = new_request(view, 0, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        case (i % 5)
          0: set_lane(request, lane, x0 + lane % per_line, y0);
          1: set_lane(request, lane, x0 + lane % per_line, lane < 16 ? y0 : y0 + 1);
          2: set_lane(request, lane, x0 + (lane / 2) % per_line, lane % 2 == 0 ? y0 : y0 + 1);
          3: set_lane(request, lane, x0 + $urandom_range(per_line - 1), y0 + $urandom_range(1));
          default: set_lane(request, lane, x0 + lane % per_line, y0);
        endcase
      if (i % 5 == 4)
        request.mask = 32'h0000ffff << (16 * $urandom_range(1));
      plan_bounded(request, 8);
      if (i == 160) begin
        wb_ready_percent = 70;
        wb_stall_per_mille = 10;
        l1_burst_delay = 60;
      end
    end
    drain();
    register_expect(4, 0, "stalls with loads alone");
  endtask

  // core reset in mid-traffic

  task automatic first_access_after_core_reset(view_t view);
    longint rise_cycle;
    register_transfer transfer = new;
    int wait_count = 0;
    plan_request(cluster_request(view, chance(50), 32'hffffffff));
    transfer.write = 0;
    transfer.address = 0;
    register_start(transfer);
    @(posedge clk);
    rise_cycle = cycle;
    while (requests_issued == 0 || last_issue_cycle < rise_cycle) begin
      @(posedge clk);
      wait_count++;
      if (wait_count > 20) begin
        fail("no request accepted within 20 cycles of the end of the core reset");
        break;
      end
    end
    register_wait(transfer);
    if (transfer.aborted || transfer.rdata != 0)
      fail($sformatf("CONTROL read %h right after the core reset", transfer.rdata));
  endtask

  task automatic test_core_reset();
    traffic_views.delete();
    add_traffic_views(5);
    for (int round = 0; round < 6; round++) begin
      int wait_count = 0;
      random_backpressure();
      store_policy = 0;
      l1_latency_min = 20;
      l1_latency_max = 60;
      start_traffic();
      wait_cycles($urandom_range(200, 500));
      if (chance(50))
        wb_stall_until = cycle + $urandom_range(30, 150);
      while ((l1_queue.size() == 0 || beats.size() == 0 || wb_expect.size() == 0) && wait_count < 2000) begin
        @(posedge clk);
        wait_count++;
      end
      if (wait_count >= 2000)
        $display("core reset round %0d: not every kind of transfer was outstanding", round);
      traffic_on = 0;
      #(period_ns * 0.001 * $urandom_range(50, 950));
      core_reset_pulse(round % 2 == 0 ? 50.0 : 50.0 + $urandom_range(0, 150));
      first_access_after_core_reset(traffic_views[round % 5]);
    end

    // reset 0 to 5 cycles after an L1 read return, while its line is released to the slices
    for (int delay = 0; delay < 6; delay++) begin
      int wait_count = 0;
      no_backpressure();
      l1_latency_min = 10;
      l1_latency_max = 30;
      traffic_store_percent = 20;
      start_traffic();
      wait_cycles($urandom_range(100, 300));
      while (!(l1_rsp_valid && l1_rsp_ready && !l1_rsp_write) && wait_count < 2000) begin
        @(posedge clk);
        wait_count++;
      end
      if (wait_count >= 2000)
        fail($sformatf("core reset %0d cycles after a read return: no read return came", delay));
      traffic_on = 0;
      wait_cycles(delay);
      #(period_ns * 0.001 * $urandom_range(50, 950));
      core_reset_pulse(50.0);
      first_access_after_core_reset(traffic_views[delay % 5]);
    end

    // reset 0 to 23 cycles after a writeback stall ends
    // The stall parks finished loads in the slices' texel rams, so the reset lands while the
    // slices move them back out, one load at a time, towards wb_data.
    for (int delay = 0; delay < 24; delay++) begin
      no_backpressure();
      l1_latency_min = 10;
      l1_latency_max = 30;
      traffic_store_percent = 0;
      start_traffic();
      wait_cycles(60);
      wb_stall_until = cycle + 100;
      wait_cycles(100 + delay);
      traffic_on = 0;
      #(period_ns * 0.001 * $urandom_range(50, 950));
      core_reset_pulse(50.0);
      first_access_after_core_reset(traffic_views[delay % 5]);
    end
    traffic_store_percent = 40;
    start_traffic();
    wait_cycles(800);
    traffic_on = 0;
    drain();
  endtask

  // resets during register transfers

  task automatic start_at_reg_edge(register_transfer transfer);
    @(posedge reg_clk);
    #0.5;
    register_start(transfer);
    while (transfer.request_time == 0 && !transfer.done)
      #0.5;
  endtask

  task automatic reg_reset_case(int position, bit write);
    register_transfer transfer = new;
    register_transfer readback = new;
    bit v0 = position % 2;
    bit v1 = !v0;
    bit completed;
    bit requested;
    register_write(0, 32'(v0));
    transfer.write = write;
    transfer.address = 0;
    transfer.wdata = {$urandom_range(1) ? 31'h7fffffff : 31'h0, v1};
    if (position >= 0) begin
      start_at_reg_edge(transfer);
      #(0.7 + 5.1 * position);
    end
    completed = transfer.done && !transfer.aborted;
    requested = position >= 0;
    reg_rst_n = 0;
    #50.0;
    readback.address = 0;
    register_start(readback);
    reg_rst_n = 1;
    register_wait(readback);
    if (position >= 0 && !transfer.done)
      fail("register transfer neither completed nor aborted by the register port reset");
    if (transfer.done && !transfer.aborted && !completed && transfer.ack_time > 0 &&
        transfer.ack_time > transfer.request_time)
      completed = 1;
    if (readback.aborted) begin
      fail("read after the register port reset was aborted");
    end else if (!write || !requested) begin
      if (readback.rdata != 32'(v0))
        fail($sformatf("position %0d: CONTROL %h after a register port reset, expected %0d",
                       position, readback.rdata, v0));
    end else if (completed) begin
      if (readback.rdata != 32'(v1))
        fail($sformatf("position %0d: CONTROL %h after an acknowledged write of %0d", position,
                       readback.rdata, v1));
    end else if (readback.rdata != 32'(v0) && readback.rdata != 32'(v1)) begin
      fail($sformatf("position %0d: CONTROL %h after an interrupted write", position,
                     readback.rdata));
    end
    if (write && requested && transfer.aborted) begin
      register_write(0, 32'(v1));
      register_expect(0, 32'(v1), "write restarted after the register port reset");
    end
    hold_state = 2;
  endtask

  task automatic core_reset_case(int position, int variant);
    register_transfer transfer = new;
    bit [31:0] value;
    bit v0 = variant == 1;
    register_write(0, 32'(v0));
    transfer.write = variant != 1;
    transfer.address = 0;
    transfer.wdata = 32'h1;
    transfer.hold_cycles = variant == 2 ? 12 : 0;
    start_at_reg_edge(transfer);
    #(0.7 + 5.1 * position);
    traffic_on = 0;
    core_reset_pulse(50.0);
    register_wait(transfer);
    if (transfer.aborted || !transfer.acknowledged) begin
      fail($sformatf("position %0d: transfer lost in a core reset", position));
    end else if (!transfer.write) begin
      value = transfer.ack_time < core_rise_time ? 32'(v0) : 32'd0;
      if (transfer.rdata != value)
        fail($sformatf("position %0d: read %h across a core reset, expected %h (acknowledged at %0t, reset %0t to %0t)",
                       position, transfer.rdata, value, transfer.ack_time, core_fall_time,
                       core_rise_time));
    end else begin
      value = transfer.ack_time < core_rise_time ? 32'd0 : 32'd1;
      register_access(0, 0, 0, transfer.rdata);
      if (transfer.rdata != value)
        fail($sformatf("position %0d variant %0d: CONTROL %h after a write across a core reset, expected %h (acknowledged at %0t, reset %0t to %0t)",
                       position, variant, transfer.rdata, value, transfer.ack_time,
                       core_fall_time, core_rise_time));
    end
    hold_state = 2;
    register_write(0, 0);
    start_traffic();
  endtask

  task automatic test_reg_reset();
    traffic_views.delete();
    add_traffic_views(4);
    random_backpressure();
    start_traffic();
    for (int position = -1; position < 18; position++) begin
      reg_reset_case(position, 1);
      reg_reset_case(position, 0);
    end
    register_write(0, 0);
    for (int position = 0; position < 18; position++)
      for (int variant = 0; variant < 3; variant++)
        core_reset_case(position, variant);
    traffic_on = 0;
    drain();
  endtask

  // register map

  task automatic test_registers();
    view_t view;
    request_t request;
    bit [31:0] value;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    longint release_cycle;
    longint load_cycle;
    int accepted;
    int lines;
    no_backpressure();
    for (int address = 0; address < 16; address++)
      register_expect(4'(address), address == 1 ? 32'd1 : 32'd0, "reset value");
    register_write(0, 32'hfffffffe);
    register_expect(0, 32'd0, "CONTROL after writing ones to bits 31:1");
    for (int address = 1; address < 16; address++)
      register_write(4'(address), $urandom);
    for (int address = 0; address < 16; address++)
      register_expect(4'(address), address == 1 ? 32'd1 : 32'd0, "after writes to read-only registers");

    // HOLD
    traffic_views.delete();
    add_traffic_views(3);
    register_write(0, 32'hffffffff);
    register_expect(0, 32'd1, "CONTROL after writing ones");
    for (int i = 0; i < 4; i++)
      plan_request(random_request(traffic_views[i % 3], i % 2));
    wait_cycles(300);
    if (requests_issued != 0)
      fail("a request was accepted while HOLD was set");
    register_write(0, 0);
    drain();
    register_expect(2, 32'(loads_done), "loads after HOLD");
    register_expect(3, 32'(stores_issued), "stores after HOLD");

    // counters during and after traffic
    random_backpressure();
    start_traffic();
    fork
      register_live_checks();
    join_none
    wait_cycles(2500);
    traffic_on = 0;
    drain();
    register_expect(1, 32'd1, "status when idle");
    register_expect(2, 32'(loads_done), "loads when idle");
    register_expect(3, 32'(stores_issued), "stores when idle");

    // pending stores and scoreboard stalls
    no_backpressure();
    view = new_view(make_format(0, 0, 2), 2'd2, 64, 64, 1);
    register_access(0, 4, 0, stalls_before);
    l1_hold_writes = 1;
    accepted = l1_accepted;
    lines = 0;
    for (int i = 0; i < 5; i++) begin
      request = new_request(view, 1, 32'hffffffff);
      for (int lane = 0; lane < 32; lane++)
        set_lane(request, lane, 8 * i + lane % 8, lane / 8);
      plan_request(request);
      lines += line_count(request);
    end
    wait_issued();
    wait_cycles(60);
    if (l1_accepted - accepted != lines)
      fail($sformatf("%0d L1 writes for five stores of %0d lines", l1_accepted - accepted, lines));
    register_expect(1, 32'd5 << 8, "status with five stores pending");
    request = new_request(view, 0, 32'hffffffff);
    for (int lane = 0; lane < 32; lane++)
      set_lane(request, lane, lane % 8, lane / 8);
    plan_request(request);
    wait_issued();
    load_cycle = last_issue_cycle;
    wait_cycles(200);
    release_cycle = cycle;
    l1_hold_writes = 0;
    drain();
    register_access(0, 4, 0, stalls_after);
    if (stalls_after - stalls_before + 30 < release_cycle - load_cycle ||
        stalls_after - stalls_before > release_cycle - load_cycle + 30)
      fail($sformatf("STALLS rose by %0d over a stall of about %0d cycles",
                     stalls_after - stalls_before, release_cycle - load_cycle));

    // an access in the first cycle after each reset
    traffic_views.delete();
    add_traffic_views(2);
    #(period_ns * 0.37);
    core_reset_pulse(50.0);
    first_access_after_core_reset(traffic_views[0]);
    drain();
    register_expect(2, 32'(loads_done), "loads after a core reset");
    register_expect(3, 32'(stores_issued), "stores after a core reset");
    register_write(0, 1);
    #3.1;
    reg_rst_n = 0;
    #50.0;
    begin
      register_transfer transfer = new;
      transfer.address = 0;
      register_start(transfer);
      reg_rst_n = 1;
      register_wait(transfer);
      if (transfer.aborted || transfer.rdata != 1)
        fail($sformatf("CONTROL read %h in the first cycle after a register port reset",
                       transfer.rdata));
    end
    register_write(0, 0);
    register_expect(0, 0, "CONTROL written after a register port reset");
    #(period_ns * 0.61);
    rst_n = 0;
    reg_rst_n = 0;
    core_fall_time = $realtime;
    core_partners_reset();
    #50.0;
    reg_rst_n = 1;
    rst_n = 1;
    core_rise_time = $realtime;
    first_access_after_core_reset(traffic_views[1]);
  endtask

  // minimum-length resets

  task automatic test_resets();
    traffic_views.delete();
    add_traffic_views(4);
    for (int position = 0; position < 12; position++) begin
      register_transfer transfer = new;
      random_backpressure();
      start_traffic();
      wait_cycles($urandom_range(100, 300));
      transfer.write = position % 3 != 0;
      transfer.address = 0;
      transfer.wdata = 1;
      start_at_reg_edge(transfer);
      #(0.3 + 7.7 * position);
      traffic_on = 0;
      rst_n = 0;
      reg_rst_n = 0;
      core_fall_time = $realtime;
      core_partners_reset();
      #50.0;
      rst_n = 1;
      reg_rst_n = 1;
      core_rise_time = $realtime;
      hold_state = 0;
      if (!transfer.done)
        fail("register transfer survived both resets");
      first_access_after_core_reset(traffic_views[position % 4]);
      drain();
      register_expect(2, 32'(loads_done), "loads after both resets");
      register_expect(3, 32'(stores_issued), "stores after both resets");
    end

    // each alone
    start_traffic();
    wait_cycles(300);
    traffic_on = 0;
    #(period_ns * 0.29);
    core_reset_pulse(50.0);
    first_access_after_core_reset(traffic_views[0]);
    start_traffic();
    wait_cycles(300);
    begin
      register_transfer transfer = new;
      transfer.write = 1;
      transfer.address = 0;
      transfer.wdata = 1;
      start_at_reg_edge(transfer);
      #12.4;
      reg_rst_n = 0;
      #50.0;
      reg_rst_n = 1;
      hold_state = 2;
      register_write(0, 0);
    end
    wait_cycles(300);
    traffic_on = 0;
    drain();
  endtask

  // run selection

  initial begin
    realtime limit_ns = 400000;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7919 + test_name.len()));
    salt = {$urandom, $urandom};
    next_base = 64'($urandom_range(1, 160)) << 32;
    reg_phase_ns = 1.0 + 0.001 * $urandom_range(1, 7000) + 0.000317;
    clk_low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    fork
      forever begin
        #(clk_low_ns) clk = 1;
        #(clk_high_ns) clk = 0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #5.0 reg_clk = 1;
          #5.0 reg_clk = 0;
        end
      end
      begin
        #(limit_ns);
        fail("watchdog");
        finish_run_now();
      end
    join_none
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "rates": begin
        test_recovery();
        test_mixed();
      end
      "formats": begin
        test_formats();
        test_reserved();
      end
      "random": test_random();
      "hazards": test_hazards();
      "oneline": test_oneline();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "registers": test_registers();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
