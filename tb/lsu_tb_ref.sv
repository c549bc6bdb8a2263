package lsu_tb_ref;

  typedef struct packed {
    bit [39:0] base;
    bit [19:0] pitch;
    bit [15:0] width;
    bit [15:0] height;
    bit [31:0] layer_stride;
    bit [6:0]  format;
    bit [1:0]  tiling;
  } surface_t;

  typedef bit [3:0][31:0] texel_registers_t;

  // format fields

  function automatic bit format_reserved(bit [6:0] format);
    /* verilator no_inline_task */
    bit [1:0] size = format[3:2];
    bit [1:0] count = format[1:0];
    case (format[6:4])
      3'd0, 3'd1: return size > 2'd1 || count == 2'd3;
      3'd2, 3'd3: return size == 2'd3 || count == 2'd3;
      3'd4: return size == 2'd0 || size == 2'd3 || count == 2'd3;
      3'd5, 3'd6: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic int channel_count(bit [6:0] format);
    case (format[6:4])
      3'd5: return 4;
      3'd6: return 3;
      default: return format[1:0] == 2'd2 ? 4 : int'(format[1:0]) + 1;
    endcase
  endfunction

  function automatic int texel_bytes(bit [6:0] format);
    /* verilator no_inline_task */
    if (format[6:4] == 3'd5 || format[6:4] == 3'd6)
      return 4;
    return channel_count(format) << format[3:2];
  endfunction

  // a reserved code moves its beats by size and count alone, 8-bit channels being small
  function automatic bit small_format(bit [6:0] format);
    if (format[6:4] == 3'd5 || format[6:4] == 3'd6)
      return 1'b1;
    return format[3:2] == 2'd0;
  endfunction

  function automatic int register_count(bit [6:0] format);
    /* verilator no_inline_task */
    int channels = channel_count(format);
    return small_format(format) ? (channels + 1) / 2 : channels;
  endfunction

  function automatic bit [6:0] make_format(int kind, int size, int count);
    return {kind[2:0], size[1:0], count[1:0]};
  endfunction

  // rounding helpers

  function automatic longint unsigned round_shift(longint unsigned value, int shift);
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;
    if (shift <= 0)
      return value;
    if (shift > 62)
      return 0;
    quotient = value >> shift;
    remainder = value & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  // num / den rounded to nearest even
  function automatic bit [31:0] ratio_to_float(bit negative, longint unsigned num,
                                               longint unsigned den, int exp_bits,
                                               int frac_bits);
    /* verilator no_inline_task */
    int bias = (1 << (exp_bits - 1)) - 1;
    int exponent = 0;
    int shift;
    longint unsigned scaled_num;
    longint unsigned scaled_den;
    longint unsigned quotient;
    longint unsigned remainder;
    bit [31:0] result;
    if (num == 0)
      return 32'd0;
    if (num >= den) begin
      while ((den << (exponent + 1)) <= num)
        exponent++;
    end else begin
      while ((num << (-exponent)) < den)
        exponent--;
    end
    if (exponent + bias < 1)
      shift = frac_bits + bias - 1;
    else
      shift = frac_bits - exponent;
    scaled_num = shift >= 0 ? num << shift : num;
    scaled_den = shift >= 0 ? den : den << (-shift);
    quotient = scaled_num / scaled_den;
    remainder = scaled_num % scaled_den;
    if (2 * remainder > scaled_den || (2 * remainder == scaled_den && quotient[0]))
      quotient++;
    if (exponent + bias < 1) begin
      result = 32'(quotient);
    end else begin
      if (quotient == (64'd1 << (frac_bits + 1))) begin
        quotient = quotient >> 1;
        exponent++;
      end
      if (exponent + bias >= (1 << exp_bits) - 1)
        result = ((1 << exp_bits) - 1) << frac_bits;
      else
        result = (32'(exponent + bias) << frac_bits) | 32'(quotient & ((64'd1 << frac_bits) - 1));
    end
    if (negative)
      result = result | (32'd1 << (exp_bits + frac_bits));
    return result;
  endfunction

  // load conversions

  function automatic bit [31:0] unorm_to_float(bit [31:0] code, int bits, bit single);
    /* verilator no_inline_task */
    longint unsigned maximum = (64'd1 << bits) - 1;
    return ratio_to_float(1'b0, longint'(code) & maximum, maximum, single ? 8 : 5,
                          single ? 23 : 10);
  endfunction

  function automatic bit [31:0] snorm_to_float(bit [31:0] code, int bits, bit single);
    /* verilator no_inline_task */
    longint signed value = longint'(code) & ((64'd1 << bits) - 1);
    longint signed limit = (64'sd1 << (bits - 1)) - 1;
    if (value > limit)
      value = value - (64'sd1 << bits);
    if (value < -limit)
      value = -limit;
    return ratio_to_float(value < 0, value < 0 ? -value : value, limit, single ? 8 : 5,
                          single ? 23 : 10);
  endfunction

  function automatic bit [15:0] small_float_to_half(bit [10:0] code, int frac_bits);
    bit [4:0] exponent = 5'(code >> frac_bits);
    bit [9:0] fraction = 10'((code & ((11'd1 << frac_bits) - 1)) << (10 - frac_bits));
    if (exponent == 5'h1f)
      return fraction == 0 ? 16'h7c00 : 16'h7e00;
    return {1'b0, exponent, fraction};
  endfunction

  function automatic bit [31:0] half_to_single(bit [15:0] half);
    /* verilator no_inline_task */
    bit sign = half[15];
    int exponent = half[14:10];
    bit [22:0] fraction = {half[9:0], 13'd0};
    if (exponent == 31)
      return half[9:0] == 0 ? {sign, 8'hff, 23'd0} : 32'h7fc00000;
    if (exponent == 0) begin
      if (half[9:0] == 0)
        return {sign, 31'd0};
      exponent = 1;
      while (!fraction[22]) begin
        fraction = fraction << 1;
        exponent--;
      end
      fraction = fraction << 1;
      exponent--;
    end
    return {sign, 8'(exponent - 15 + 127), fraction};
  endfunction

  // store conversions

  function automatic void float_parts(bit [31:0] value, bit single, output bit sign,
                                      output longint unsigned significand,
                                      output int exponent, output bit nan,
                                      output bit infinite);
    int raw_exponent;
    if (single) begin
      sign = value[31];
      raw_exponent = value[30:23];
      significand = value[22:0];
      nan = raw_exponent == 255 && value[22:0] != 0;
      infinite = raw_exponent == 255 && value[22:0] == 0;
      if (raw_exponent != 0)
        significand = significand | (64'd1 << 23);
      exponent = (raw_exponent == 0 ? 1 : raw_exponent) - 127 - 23;
    end else begin
      sign = value[15];
      raw_exponent = value[14:10];
      significand = value[9:0];
      nan = raw_exponent == 31 && value[9:0] != 0;
      infinite = raw_exponent == 31 && value[9:0] == 0;
      if (raw_exponent != 0)
        significand = significand | (64'd1 << 10);
      exponent = (raw_exponent == 0 ? 1 : raw_exponent) - 15 - 10;
    end
  endfunction

  function automatic longint unsigned scaled_magnitude(longint unsigned significand,
                                                       int exponent, longint unsigned scale);
    longint unsigned code;
    if (significand == 0)
      return 0;
    if (exponent >= 0)
      return scale;
    code = round_shift(significand * scale, -exponent);
    return code > scale ? scale : code;
  endfunction

  function automatic bit [31:0] float_to_unorm(bit [31:0] value, bit single, int bits);
    /* verilator no_inline_task */
    bit sign;
    bit nan;
    bit infinite;
    longint unsigned significand;
    int exponent;
    longint unsigned maximum = (64'd1 << bits) - 1;
    float_parts(value, single, sign, significand, exponent, nan, infinite);
    if (nan || sign)
      return 0;
    if (infinite)
      return 32'(maximum);
    return 32'(scaled_magnitude(significand, exponent, maximum));
  endfunction

  function automatic bit [31:0] float_to_snorm(bit [31:0] value, bit single, int bits);
    /* verilator no_inline_task */
    bit sign;
    bit nan;
    bit infinite;
    longint unsigned significand;
    int exponent;
    longint unsigned maximum = (64'd1 << (bits - 1)) - 1;
    longint unsigned magnitude;
    float_parts(value, single, sign, significand, exponent, nan, infinite);
    if (nan)
      return 0;
    magnitude = infinite ? maximum : scaled_magnitude(significand, exponent, maximum);
    return sign ? 32'(-magnitude) & ((32'd1 << bits) - 1) : 32'(magnitude);
  endfunction

  function automatic bit [10:0] half_to_small_float(bit [15:0] half, int frac_bits);
    /* verilator no_inline_task */
    int drop = 10 - frac_bits;
    longint unsigned magnitude;
    bit [10:0] infinity = 11'h1f << frac_bits;
    if (half[14:10] == 5'h1f && half[9:0] != 0)
      return infinity | (11'd1 << (frac_bits - 1));
    if (half[15])
      return 11'd0;
    if (half[14:10] == 5'h1f)
      return infinity;
    magnitude = round_shift(half[14:0], drop);
    if (magnitude >= infinity)
      return infinity;
    return 11'(magnitude);
  endfunction

  function automatic bit [15:0] single_to_half(bit [31:0] single);
    /* verilator no_inline_task */
    bit sign = single[31];
    int exponent = int'(single[30:23]) - 127;
    longint unsigned significand = {1'b1, single[22:0]};
    longint unsigned rounded;
    if (single[30:23] == 8'hff)
      return single[22:0] != 0 ? 16'h7e00 : {sign, 15'h7c00};
    if (single[30:23] == 0)
      return {sign, 15'd0};
    if (exponent >= -14) begin
      rounded = round_shift(significand, 13);
      if (rounded == (64'd1 << 11)) begin
        rounded = rounded >> 1;
        exponent++;
      end
      if (exponent > 15)
        return {sign, 15'h7c00};
      return {sign, 5'(exponent + 15), rounded[9:0]};
    end
    rounded = round_shift(significand, -(exponent + 1));
    return {sign, 15'(rounded)};
  endfunction

  function automatic bit [31:0] clamp_unsigned(bit [31:0] value, bit [31:0] maximum);
    return value > maximum ? maximum : value;
  endfunction

  function automatic bit [31:0] clamp_signed(bit [31:0] value, int bits);
    int signed number = value;
    int signed high = (1 << (bits - 1)) - 1;
    int signed low = -(1 << (bits - 1));
    if (number > high)
      number = high;
    if (number < low)
      number = low;
    return 32'(number) & ((32'd1 << bits) - 1);
  endfunction

  // one channel of kinds 0 to 4

  function automatic bit [31:0] unpack_channel(bit [2:0] kind, int bits, bit [31:0] raw);
    /* verilator no_inline_task */
    case (kind)
      3'd0: return unorm_to_float(raw, bits, bits == 16);
      3'd1: return snorm_to_float(raw, bits, bits == 16);
      3'd2: return raw;
      3'd3: begin
        if (bits == 8)
          return {{24{raw[7]}}, raw[7:0]} & 32'hffff;
        if (bits == 16)
          return {{16{raw[15]}}, raw[15:0]};
        return raw;
      end
      default: return bits == 16 ? half_to_single(raw[15:0]) : raw;
    endcase
  endfunction

  function automatic bit [31:0] pack_channel(bit [2:0] kind, int bits, bit [31:0] value);
    /* verilator no_inline_task */
    case (kind)
      3'd0: return float_to_unorm(value, bits == 16, bits);
      3'd1: return float_to_snorm(value, bits == 16, bits);
      3'd2: begin
        if (bits == 8)
          return clamp_unsigned(value & 32'hffff, 255);
        if (bits == 16)
          return clamp_unsigned(value, 65535);
        return value;
      end
      3'd3: begin
        if (bits == 8)
          return clamp_signed({{16{value[15]}}, value[15:0]}, 8);
        if (bits == 16)
          return clamp_signed(value, 16);
        return value;
      end
      default: return bits == 16 ? 32'(single_to_half(value)) : value;
    endcase
  endfunction

  // texel to registers and back

  function automatic bit [31:0] half_pair(bit [31:0] low, bit [31:0] high);
    return {high[15:0], low[15:0]};
  endfunction

  function automatic texel_registers_t unpack_texel(bit [6:0] format, bit [127:0] texel);
    /* verilator no_inline_task */
    texel_registers_t registers = '0;
    bit [2:0] kind = format[6:4];
    int bits = 8 << format[3:2];
    bit [31:0] value;
    if (kind == 3'd5) begin
      registers[0] = half_pair(unorm_to_float(texel[9:0], 10, 0),
                               unorm_to_float(texel[19:10], 10, 0));
      registers[1] = half_pair(unorm_to_float(texel[29:20], 10, 0),
                               unorm_to_float(texel[31:30], 2, 0));
      return registers;
    end
    if (kind == 3'd6) begin
      registers[0] = {small_float_to_half(texel[21:11], 6), small_float_to_half(texel[10:0], 6)};
      registers[1] = {16'd0, small_float_to_half({1'b0, texel[31:22]}, 5)};
      return registers;
    end
    for (int channel = 0; channel < channel_count(format); channel++) begin
      value = unpack_channel(kind, bits, 32'(texel >> (channel * bits)) &
                                         (bits == 32 ? 32'hffffffff : (32'd1 << bits) - 1));
      if (small_format(format))
        registers[channel / 2][16 * (channel % 2) +: 16] = value[15:0];
      else
        registers[channel] = value;
    end
    return registers;
  endfunction

  function automatic bit [127:0] pack_texel(bit [6:0] format, texel_registers_t registers);
    /* verilator no_inline_task */
    bit [127:0] texel = '0;
    bit [2:0] kind = format[6:4];
    int bits = 8 << format[3:2];
    bit [31:0] value;
    if (kind == 3'd5) begin
      texel[9:0] = 10'(float_to_unorm(registers[0][15:0], 0, 10));
      texel[19:10] = 10'(float_to_unorm(registers[0][31:16], 0, 10));
      texel[29:20] = 10'(float_to_unorm(registers[1][15:0], 0, 10));
      texel[31:30] = 2'(float_to_unorm(registers[1][31:16], 0, 2));
      return texel;
    end
    if (kind == 3'd6) begin
      texel[10:0] = half_to_small_float(registers[0][15:0], 6);
      texel[21:11] = half_to_small_float(registers[0][31:16], 6);
      texel[31:22] = 10'(half_to_small_float(registers[1][15:0], 5));
      return texel;
    end
    for (int channel = 0; channel < channel_count(format); channel++) begin
      if (small_format(format))
        value = {16'd0, registers[channel / 2][16 * (channel % 2) +: 16]};
      else
        value = registers[channel];
      value = pack_channel(kind, bits, value);
      if (bits != 32)
        value = value & ((32'd1 << bits) - 1);
      texel = texel | (128'(value) << (channel * bits));
    end
    return texel;
  endfunction

  // addressing

  function automatic bit [9:0] morton(bit [4:0] x, bit [4:0] y);
    return {y[4], x[4], y[3], x[3], y[2], x[2], y[1], x[1], y[0], x[0]};
  endfunction

  function automatic bit surface_empty(surface_t surface);
    return surface.width == 0 || surface.height == 0;
  endfunction

  function automatic bit [15:0] clamp_x(surface_t surface, bit [15:0] x);
    return x >= surface.width ? surface.width - 16'd1 : x;
  endfunction

  function automatic bit [15:0] clamp_y(surface_t surface, bit [15:0] y);
    return y >= surface.height ? surface.height - 16'd1 : y;
  endfunction

  function automatic bit [39:0] texel_address(surface_t surface, bit [15:0] layer,
                                              bit [15:0] x, bit [15:0] y);
    /* verilator no_inline_task */
    longint unsigned size = texel_bytes(surface.format);
    longint unsigned column_x = clamp_x(surface, x);
    longint unsigned row_y = clamp_y(surface, y);
    longint unsigned row;
    longint unsigned column;
    longint unsigned inner;
    longint unsigned address;
    case (surface.tiling)
      2'd1: begin
        row = row_y >> 5;
        column = (column_x >> 5) * 1024 * size;
        inner = longint'(morton(column_x[4:0], row_y[4:0])) * size;
      end
      2'd2: begin
        row = row_y >> 3;
        column = (column_x >> 3) * 64 * size;
        inner = (8 * (row_y & 7) + (column_x & 7)) * size;
      end
      default: begin
        row = row_y;
        column = column_x * size;
        inner = 0;
      end
    endcase
    address = {surface.base[39:6], 6'd0};
    address += longint'(layer) * {surface.layer_stride[31:6], 6'd0};
    address += row * {surface.pitch[19:4], 4'd0};
    address += column + inner;
    return address[39:0];
  endfunction

  // row and layer sizes
  function automatic longint unsigned row_bytes(bit [6:0] format, bit [1:0] tiling,
                                                longint unsigned width);
    /* verilator no_inline_task */
    longint unsigned size = texel_bytes(format);
    case (tiling)
      2'd1: return ((width + 31) / 32) * 1024 * size;
      2'd2: return ((width + 7) / 8) * 64 * size;
      default: return width * size;
    endcase
  endfunction

  function automatic longint unsigned row_count(bit [1:0] tiling, longint unsigned height);
    case (tiling)
      2'd1: return (height + 31) / 32;
      2'd2: return (height + 7) / 8;
      default: return height;
    endcase
  endfunction

  // memory contents before any store

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = value + 64'h9e3779b97f4a7c15;
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  function automatic bit [511:0] initial_line(bit [33:0] line, bit [63:0] salt);
    /* verilator no_inline_task */
    bit [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64 * word +: 64] = mix64({27'd0, line, 3'(word)} ^ salt);
    return data;
  endfunction

endpackage
