// Aardwolf-ADVB testbench definitions

package advb_tb_pkg;

  // sources and port words
  localparam int NUM_SOURCES = 5;
  localparam logic [31:0] WORD_IDLE = 32'hBC95B5B5;
  localparam logic [31:0] WORD_SOFI3 = 32'hBCB55656;
  localparam logic [31:0] WORD_SOFN3 = 32'hBCB53636;
  localparam logic [31:0] WORD_EOFN = 32'hBC95D5D5;
  localparam logic [31:0] WORD_EOFT = 32'hBC957575;
  localparam logic [3:0] K_ORDERED_SET = 4'b1000;
  localparam logic [3:0] K_DATA = 4'b0000;

  // deadline table entries: TABLE_DEPTH as the specification sets it
  localparam int TABLE_ENTRIES = 28;

  // frame layout
  localparam int HEADER_WORDS = 6;
  localparam int CONTAINER_HEADER_WORDS = 22;
  localparam int FRAME_OVERHEAD = 9;
  localparam int CLOSE_LINE = 12'hFFF;

  // global registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_MIN_IDLE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LINE_TIME_NEXT = 12'h010;
  localparam logic [11:0] REG_COMMIT = 12'h014;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h018;
  localparam logic [11:0] REG_BIST_STATUS = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL_ADDR = 12'h024;
  localparam logic [11:0] REG_TABLE_STATUS = 12'h028;
  localparam logic [11:0] REG_LATE_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h41445642;

  // per-source registers, offsets from 0x100 + 0x40 * source
  localparam logic [11:0] SRC_CONTROL = 12'h00;
  localparam logic [11:0] SRC_ACTIVE_WIDTH = 12'h04;
  localparam logic [11:0] SRC_ACTIVE_HEIGHT = 12'h08;
  localparam logic [11:0] SRC_LINE_PERIOD = 12'h0C;
  localparam logic [11:0] SRC_SHARE_NEXT = 12'h10;
  localparam logic [11:0] SRC_D_ID = 12'h14;
  localparam logic [11:0] SRC_S_ID = 12'h18;
  localparam logic [11:0] SRC_SHARE = 12'h1C;
  localparam logic [11:0] SRC_LINES_POSTED = 12'h20;
  localparam logic [11:0] SRC_LINES_DROPPED = 12'h24;
  localparam logic [11:0] SRC_LINES_MALFORMED = 12'h28;
  localparam logic [11:0] SRC_FRAMING_ERRORS = 12'h2C;
  localparam logic [11:0] SRC_CREDIT = 12'h30;

  // reset values
  localparam int RESET_WIDTH = 1280;
  localparam int RESET_HEIGHT = 720;
  localparam int RESET_LINE_PERIOD = 5440;
  localparam int RESET_LINE_TIME = 5440;
  localparam int RESET_SHARE = 1088;
  localparam int RESET_MIN_IDLE = 6;

  function automatic logic [11:0] source_register(int source, logic [11:0] offset);
    return 12'h100 + 12'(source * 'h40) + offset;
  endfunction

  // register field rules
  function automatic int saturate_width(logic [31:0] data);
    int value;
    value = int'(data[10:0]) & ~7;
    if (value < 8) value = 8;
    if (value > 1280) value = 1280;
    return value;
  endfunction

  function automatic int saturate_height(logic [31:0] data);
    int value;
    value = int'(data[11:0]);
    if (value < 1) value = 1;
    return value;
  endfunction

  function automatic int saturate_min_idle(logic [31:0] data);
    int value;
    value = int'(data[3:0]);
    if (value < 6) value = 6;
    if (value > 12) value = 12;
    return value;
  endfunction

  // BIST length (specification, section Memory BIST): each March element steps through the
  // 1,024 addresses, and a read-write element takes one step more, since it writes each address
  // one step after reading it. Elements: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0,
  // checkerboard write, read, inverse write, read.
  localparam int BIST_ADDRESSES = 1024;
  localparam int BIST_ELEMENTS = 10;
  localparam bit BIST_ELEMENT_RW [BIST_ELEMENTS] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  // from the first cycle with every acknowledge seen to bist_req falling: 31 more drain cycles,
  // 9 flush, 4 quiet and 4 settle before the March elements, 5 settle and 4 quiet after them
  localparam int BIST_FIXED_CYCLES = 31 + 9 + 4 + 4 + 5 + 4;
  // the two crossings of bist_req, each 5 to 7 link cycles at the nominal clocks
  localparam int BIST_HANDSHAKE_MIN = 5;
  localparam int BIST_HANDSHAKE_MAX = 7;

  function automatic int bist_march_cycles();
    int cycles;
    cycles = 0;
    for (int element = 0; element < BIST_ELEMENTS; element++) cycles += BIST_ADDRESSES + int'(BIST_ELEMENT_RW[element]);
    return cycles;
  endfunction

  // line sizes in link cycles
  function automatic int line_words(int width);
    return width * 3 / 4;
  endfunction

  function automatic int line_cycles(int width, int min_idle, bit first);
    return 2 * (FRAME_OVERHEAD + min_idle) + line_words(width) + (first ? CONTAINER_HEADER_WORDS : 0);
  endfunction

  function automatic int largest_cost(int width, int min_idle);
    return line_cycles(width, min_idle, 1'b1);
  endfunction

  // pixel content: pixel 0 names the source and line, the rest is hashed
  function automatic logic [23:0] pixel_value(int source, int line_number, int x);
    logic [31:0] hash;
    if (x == 0) return {source[2:0], line_number[20:0]};
    hash = 32'(source) * 32'h01000193 ^ 32'(line_number) * 32'h9E3779B1 ^ 32'(x) * 32'h85EBCA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[23:0];
  endfunction

  // packing: four pixels into three words, first pixel in the top bits
  function automatic logic [31:0] payload_word(int source, int line_number, int index);
    logic [23:0] p0;
    logic [23:0] p1;
    logic [23:0] p2;
    logic [23:0] p3;
    int group;
    group = index / 3;
    p0 = pixel_value(source, line_number, 4 * group);
    p1 = pixel_value(source, line_number, 4 * group + 1);
    p2 = pixel_value(source, line_number, 4 * group + 2);
    p3 = pixel_value(source, line_number, 4 * group + 3);
    case (index % 3)
      0: return {p0, p1[23:16]};
      1: return {p1[15:0], p2[23:8]};
      default: return {p2[7:0], p3};
    endcase
  endfunction

  // CRC-32 as zlib computes it, bit by bit
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[0]) value = (value >> 1) ^ 32'hEDB88320;
      else value = value >> 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      value = crc32_byte(value, word[8*byte_index+:8]);
    end
    return value;
  endfunction

  // the CRC word leaves least significant byte first
  function automatic logic [31:0] crc_port_word(logic [31:0] state);
    logic [31:0] crc;
    crc = ~state;
    return {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  endfunction

  // stimulus random numbers, independent of the simulator's seed
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
