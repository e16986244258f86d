// Aardwolf-ADVB shared definitions

package advb_pkg;

  // sizes
  localparam int NUM_SOURCES = 5;
  localparam int SLOTS_PER_SOURCE = 3;
  localparam int NUM_SLOTS = NUM_SOURCES * SLOTS_PER_SOURCE;
  localparam int SLOT_ADDR_BITS = 10;
  localparam int MAX_WIDTH_PX = 1280;
  localparam int DEADLINE_BITS = 18;
  localparam int CREDIT_BITS = 18;
  localparam int COST_BITS = 11;

  // frame overheads in link cycles
  localparam int HEADER_WORDS = 6;
  localparam int CONTAINER_HEADER_WORDS = 22;
  localparam int FRAME_OVERHEAD = 1 + HEADER_WORDS + 1 + 1;
  localparam int MIN_IDLE_RESET = 6;
  localparam int MIN_IDLE_LOW = 6;
  localparam int MIN_IDLE_HIGH = 12;

  // ordered sets, first byte in [31:24]
  localparam logic [31:0] WORD_IDLE = 32'hBC95B5B5;
  localparam logic [31:0] WORD_SOFI3 = 32'hBCB55656;
  localparam logic [31:0] WORD_SOFN3 = 32'hBCB53636;
  localparam logic [31:0] WORD_EOFN = 32'hBC95D5D5;
  localparam logic [31:0] WORD_EOFT = 32'hBC957575;
  localparam logic [3:0] K_ORDERED_SET = 4'b1000;
  localparam logic [3:0] K_DATA = 4'b0000;

  // one table entry; a line posts two, frame A (half 0) then frame B (half 1)
  typedef struct packed {
    logic valid;
    logic [DEADLINE_BITS-1:0] deadline;
    logic [2:0] src;
    logic [1:0] slot;
    logic half;
    logic container_first;
    logic container_last;
    logic close_prev;
    logic [COST_BITS-1:0] cost;
  } table_entry_t;

  // metadata of a stored line, held in the pixel domain while the slot is full
  typedef struct packed {
    logic [7:0] width8;
    logic [11:0] line;
    logic first;
    logic last;
    logic close_prev;
  } line_meta_t;

endpackage
