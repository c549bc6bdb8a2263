package lsu_tb_traffic;

  import lsu_tb_ref::*;

  typedef struct packed {
    bit store;
    bit [7:0] tag;
    bit [31:0] mask;
    bit [511:0] x;
    bit [511:0] y;
    bit [15:0] layer;
    surface_t surface;
    bit [31:0] store_number;
    bit [3:0][1023:0] data;
  } request_t;

  typedef struct packed {
    surface_t surface;
    bit [15:0] layers;
  } view_t;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit [1023:0] random_wide();
    /* verilator no_inline_task */
    bit [1023:0] value;
    for (int word = 0; word < 32; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [511:0] byte_mask_bits(bit [63:0] bytes);
    /* verilator no_inline_task */
    bit [511:0] bits;
    for (int b = 0; b < 64; b++)
      bits[8 * b +: 8] = {8{bytes[b]}};
    return bits;
  endfunction

  // well-formed surface at the next free base
  function automatic view_t make_view(inout longint unsigned next_base, input bit [6:0] format,
                                      input bit [1:0] tiling, input int width, input int height,
                                      input int layers, input int slack = -1);
    /* verilator no_inline_task */
    view_t view;
    longint unsigned size = texel_bytes(format);
    longint unsigned pitch;
    longint unsigned stride;
    longint unsigned extent;
    longint unsigned pitch_slack = slack;
    longint unsigned stride_slack = slack;
    if (slack < 0) begin
      pitch_slack = chance(15) ? $urandom_range(65535) : $urandom_range(3);
      stride_slack = chance(15) ? $urandom_range(1 << 24) : $urandom_range(3);
    end
    while (row_bytes(format, tiling, width) + 16 * pitch_slack > 20'hffff0)
      if (pitch_slack > 0)
        pitch_slack = pitch_slack / 2;
      else
        width = width / 2;
    pitch = ((row_bytes(format, tiling, width) + 15) / 16 + pitch_slack) * 16;
    while (pitch * row_count(tiling, height) + 64 * stride_slack > 32'hffffffc0)
      if (stride_slack > 0)
        stride_slack = stride_slack / 2;
      else
        height = height / 2;
    stride = ((pitch * row_count(tiling, height) + 63) / 64 + stride_slack) * 64;
    while (stride * layers > 64'h4_0000_0000 && layers > 1)
      layers = layers / 2;
    if (pitch == 0)
      pitch = 16;
    if (stride == 0)
      stride = 64;
    view.surface.base = next_base[39:0];
    view.surface.pitch = pitch[19:0];
    view.surface.width = width[15:0];
    view.surface.height = height[15:0];
    view.surface.layer_stride = stride[31:0];
    view.surface.format = format;
    view.surface.tiling = tiling;
    view.layers = layers[15:0];
    extent = stride * layers;
    next_base = next_base + ((extent + 4095) / 4096) * 4096 + 4096 * $urandom_range(1, 4);
    if (chance(20))
      next_base = next_base + (64'($urandom) << 1);
    if (chance(50))
      view.surface.base[5:0] = 6'($urandom);
    if (chance(50))
      view.surface.pitch[3:0] = 4'($urandom);
    if (chance(50))
      view.surface.layer_stride[5:0] = 6'($urandom);
    return view;
  endfunction

  function automatic bit [6:0] random_format();
    /* verilator no_inline_task */
    bit [6:0] format;
    do
      format = 7'($urandom_range(0, 7'h6f));
    while (format_reserved(format));
    return format;
  endfunction

  // store data

  function automatic bit [15:0] random_half(bit unit_range);
    /* verilator no_inline_task */
    bit [15:0] specials[16] = '{16'h0000, 16'h8000, 16'h3c00, 16'hbc00, 16'h3800, 16'h7c00,
                                16'hfc00, 16'h7e00, 16'hfe00, 16'h7bff, 16'h0001, 16'h03ff,
                                16'h3bff, 16'h3c01, 16'hc000, 16'h7c01};
    case ($urandom_range(9))
      0, 1: return specials[$urandom_range(15)];
      2: return 16'($urandom);
      default: return {chance(15) ? 1'b1 : 1'b0,
                       5'(unit_range ? $urandom_range(16) : $urandom_range(30)), 10'($urandom)};
    endcase
  endfunction

  function automatic bit [31:0] random_single(bit unit_range);
    /* verilator no_inline_task */
    bit [31:0] specials[16] = '{32'h00000000, 32'h80000000, 32'h3f800000, 32'hbf800000,
                                32'h3f000000, 32'h7f800000, 32'hff800000, 32'h7fc00000,
                                32'hffc00000, 32'h00000001, 32'h477fe000, 32'h477ff000,
                                32'h387fc000, 32'h33800000, 32'h33000000, 32'h33000001};
    case ($urandom_range(9))
      0, 1: return specials[$urandom_range(15)];
      2: return $urandom;
      default: return {chance(15) ? 1'b1 : 1'b0,
                       8'(unit_range ? $urandom_range(100, 127) : $urandom_range(96, 145)),
                       23'($urandom)};
    endcase
  endfunction

  function automatic bit [15:0] random_small_integer(bit signed_value);
    /* verilator no_inline_task */
    case ($urandom_range(3))
      0: return 16'($urandom);
      1: return signed_value ? 16'($urandom_range(0, 400) - 200) : 16'($urandom_range(250, 300));
      2: return signed_value ? 16'($urandom_range(120, 140)) * ($urandom_range(1) ? 16'hffff : 16'd1) :
                16'($urandom_range(253, 258));
      default: return signed_value ? 16'($urandom_range(0, 256) - 128) : 16'($urandom_range(255));
    endcase
  endfunction

  function automatic bit [31:0] random_integer(bit signed_value);
    /* verilator no_inline_task */
    case ($urandom_range(3))
      0: return $urandom;
      1: return signed_value ? 32'($urandom_range(0, 80000) - 40000) : 32'($urandom_range(65530, 65540));
      default: return signed_value ? 32'($urandom_range(0, 65536) - 32768) : 32'($urandom_range(65535));
    endcase
  endfunction

  function automatic bit [15:0] random_half_channel(bit [2:0] kind);
    /* verilator no_inline_task */
    case (kind)
      3'd2: return random_small_integer(0);
      3'd3: return random_small_integer(1);
      3'd6: return random_half(0);
      default: return random_half(1);
    endcase
  endfunction

  function automatic bit [31:0] random_register(bit [6:0] format);
    /* verilator no_inline_task */
    bit [2:0] kind = format[6:4];
    if (small_format(format))
      return {random_half_channel(kind), random_half_channel(kind)};
    case (kind)
      3'd0, 3'd1: return random_single(1);
      3'd2: return format[3:2] == 2'd1 ? random_integer(0) : $urandom;
      3'd3: return format[3:2] == 2'd1 ? random_integer(1) : $urandom;
      default: return format[3:2] == 2'd1 ? random_single(0) : $urandom;
    endcase
  endfunction

  // limit and special values of each register type, for clamps and conversion edges

  function automatic bit [31:0] limit_value(bit [6:0] format, int index);
    /* verilator no_inline_task */
    bit [15:0] halves[16] = '{16'h3c00, 16'hbc00, 16'h4000, 16'hc000, 16'h7c00, 16'hfc00,
                              16'h7e00, 16'hfe00, 16'h7bff, 16'hfbff, 16'h3bff, 16'hbbff,
                              16'h3c01, 16'h0000, 16'h8000, 16'h3800};
    bit [31:0] singles[16] = '{32'h3f800000, 32'hbf800000, 32'h40000000, 32'hc0000000,
                               32'h7f800000, 32'hff800000, 32'h7fc00000, 32'hffc00000,
                               32'h7f7fffff, 32'hff7fffff, 32'h3f7fffff, 32'hbf7fffff,
                               32'h3f800001, 32'h00000000, 32'h80000000, 32'h477ff000};
    bit [15:0] shorts[16] = '{16'h00ff, 16'h0100, 16'h007f, 16'h0080, 16'hff80, 16'hff7f,
                              16'h7fff, 16'h8000, 16'hffff, 16'h0000, 16'h00fe, 16'hfffe,
                              16'h0101, 16'hff81, 16'h7f00, 16'h0001};
    bit [31:0] words[16] = '{32'h0000ffff, 32'h00010000, 32'h00007fff, 32'h00008000,
                             32'hffff8000, 32'hffff7fff, 32'h7fffffff, 32'h80000000,
                             32'hffffffff, 32'h00000000, 32'h0000fffe, 32'hfffffffe,
                             32'h00010001, 32'hffff8001, 32'h7fff0000, 32'h00000001};
    bit [2:0] kind = format[6:4];
    int position = index % 16;
    if (small_format(format))
      return {16'd0, (kind == 3'd2 || kind == 3'd3) ? shorts[position] : halves[position]};
    if (kind == 3'd2 || kind == 3'd3)
      return words[position];
    return singles[position];
  endfunction

  // register b of a texel whose channel c takes limit value index + c
  function automatic bit [31:0] limit_register(bit [6:0] format, int b, int index);
    /* verilator no_inline_task */
    bit [31:0] low = limit_value(format, index + 2 * b);
    bit [31:0] high = limit_value(format, index + 2 * b + 1);
    if (small_format(format))
      return {high[15:0], low[15:0]};
    return limit_value(format, index + b);
  endfunction

  // requests

  function automatic request_t new_request(view_t view, bit store, bit [31:0] mask);
    /* verilator no_inline_task */
    request_t request;
    request.store = store;
    request.tag = 8'($urandom);
    request.mask = mask;
    request.x = '0;
    request.y = '0;
    request.layer = view.layers > 1 ? 16'($urandom_range(view.layers - 1)) : 16'd0;
    request.surface = view.surface;
    request.store_number = 0;
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 32; lane++)
        request.data[b][32 * lane +: 32] = b < register_count(view.surface.format) ?
                                           random_register(view.surface.format) : $urandom;
    return request;
  endfunction

  function automatic void set_lane(ref request_t request, input int lane, input int x, input int y);
    request.x[16 * lane +: 16] = 16'(x);
    request.y[16 * lane +: 16] = 16'(y);
  endfunction

  function automatic int random_coordinate(int size);
    /* verilator no_inline_task */
    case ($urandom_range(19))
      0: return 0;
      1: return 65535;
      2: return size;
      3: return size > 0 ? size - 1 : 0;
      4: return $urandom_range(65535);
      default: return size > 0 ? $urandom_range(size - 1) : $urandom_range(8);
    endcase
  endfunction

  function automatic bit [31:0] random_mask();
    /* verilator no_inline_task */
    case ($urandom_range(19))
      0: return 32'd0;
      1: return 32'd1 << $urandom_range(31);
      2, 3, 4, 5, 6, 7: return $urandom;
      default: return 32'hffffffff;
    endcase
  endfunction

  function automatic request_t cluster_request(view_t view, bit store, bit [31:0] mask,
                                               int x0 = -1, int y0 = -1);
    /* verilator no_inline_task */
    request_t request = new_request(view, store, mask);
    int width = view.surface.width;
    int height = view.surface.height;
    int spread_x = 1 << $urandom_range(5);
    int spread_y = 1 << $urandom_range(3);
    if (x0 < 0)
      x0 = width > 0 ? $urandom_range(width - 1) : 0;
    if (y0 < 0)
      y0 = height > 0 ? $urandom_range(height - 1) : 0;
    for (int lane = 0; lane < 32; lane++) begin
      if (chance(4))
        set_lane(request, lane, random_coordinate(width), random_coordinate(height));
      else if (lane > 0 && chance(5))
        set_lane(request, lane, request.x[16 * (lane - 1) +: 16], request.y[16 * (lane - 1) +: 16]);
      else
        set_lane(request, lane, x0 + $urandom_range(spread_x - 1), y0 + $urandom_range(spread_y - 1));
    end
    return request;
  endfunction

  // lanes near one point

  function automatic request_t random_request(view_t view, bit store);
    /* verilator no_inline_task */
    request_t request;
    if (chance(20)) begin
      request = new_request(view, store, random_mask());
      for (int lane = 0; lane < 32; lane++)
        set_lane(request, lane, random_coordinate(view.surface.width),
                 random_coordinate(view.surface.height));
    end else begin
      request = cluster_request(view, store, random_mask());
    end
    return request;
  endfunction

  // requests near one of three points of a view, so that they meet pending stores
  function automatic request_t hot_request(view_t view, bit store);
    /* verilator no_inline_task */
    bit [63:0] point = mix64({24'd0, view.surface.base} + 64'($urandom_range(2)));
    int width = view.surface.width > 0 ? view.surface.width : 1;
    int height = view.surface.height > 0 ? view.surface.height : 1;
    return cluster_request(view, store, random_mask(), int'(point[15:0]) % width,
                           int'(point[31:16]) % height);
  endfunction

  // another view of the memory of owner, with the same base
  function automatic view_t alias_view(inout longint unsigned next_base, input view_t owner,
                                       input bit [6:0] format, input bit [1:0] tiling);
    /* verilator no_inline_task */
    longint unsigned limit = longint'(owner.surface.layer_stride[31:6]) * 64 * owner.layers;
    int width = $urandom_range(8, 64);
    int height = $urandom_range(4, 32);
    view_t view;
    do begin
      view = make_view(next_base, format, tiling, width, height, 1);
      width = (width + 1) / 2;
      height = (height + 1) / 2;
    end while (longint'(view.surface.layer_stride[31:6]) * 64 > limit && width > 1);
    view.surface.base = {owner.surface.base[39:6], 6'($urandom)};
    return view;
  endfunction

  // lines that the active lanes of a request touch
  function automatic int line_count(request_t request);
    /* verilator no_inline_task */
    bit seen[bit [33:0]];
    bit [39:0] address;
    if (request.mask == 0 || surface_empty(request.surface))
      return 0;
    for (int lane = 0; lane < 32; lane++)
      if (request.mask[lane]) begin
        address = texel_address(request.surface, request.layer, request.x[16 * lane +: 16],
                                request.y[16 * lane +: 16]);
        seen[address[39:6]] = 1;
      end
    return seen.num();
  endfunction

endpackage
