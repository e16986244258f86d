// Memory BIST controller

module advb_mbist
  import advb_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link_n,

  input  logic        bist_start,
  output logic        bist_req_link,
  input  logic [NUM_SOURCES-1:0] bist_ack_pix,
  input  logic        fb_idle,
  input  logic        poster_idle,
  output logic        flush,

  output logic        bist_en,
  output logic        bist_wr_en,
  output logic [9:0]  bist_wr_addr,
  output logic [31:0] bist_wr_data,
  output logic        bist_rd_en,
  output logic [9:0]  bist_rd_addr,
  input  logic [31:0] slot_rdata [NUM_SLOTS],

  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [14:0] fail_map,
  output logic [9:0]  fail_addr,
  output logic [3:0]  fail_macro
);

  typedef enum logic [3:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_FLUSH,
    BIST_QUIET_IN,
    BIST_SETTLE_IN,
    BIST_RUN,
    BIST_SETTLE_OUT,
    BIST_QUIET_OUT,
    BIST_RELEASE
  } bist_state_t;

  // data kinds: all zeros, all ones, checkerboard by address parity, its inverse
  typedef enum logic [1:0] {
    DATA_ZERO,
    DATA_ONE,
    DATA_CHECK,
    DATA_INVERSE
  } data_kind_t;

  localparam logic [3:0] LAST_ELEMENT = 4'd9;

  // the link must show idle this long before the table is flushed
  localparam logic [5:0] DRAIN_CYCLES = 6'd32;

  // late full flags reach the poster within this many cycles
  localparam logic [5:0] FLUSH_CYCLES = 6'd8;

  // memory enables stay low this long around each change of bist_en
  localparam logic [5:0] QUIET_CYCLES = 6'd4;

  // the last read reaches the compare this many cycles after it is issued
  localparam logic [5:0] SETTLE_OUT_CYCLES = 6'd5;

  bist_state_t state_q;
  logic [5:0]  wait_q;
  logic        req_q;
  logic        flush_q;
  logic        bist_en_q;
  logic        busy_q;
  logic        done_q;
  logic        fail_q;
  logic [NUM_SOURCES-1:0] ack_sync;
  logic        all_ack;
  logic        no_ack;

  // march element and address step
  logic [3:0]  element_q;
  logic [10:0] step_q;
  logic [9:0]  step_prev;
  logic        element_down;
  logic        element_read;
  logic        element_write;
  data_kind_t  read_kind;
  data_kind_t  write_kind;
  logic        element_end;
  logic        run_end;
  logic        issue_read;
  logic        issue_write;
  logic [9:0]  read_addr;
  logic [9:0]  write_addr;

  // registered memory operations
  logic        rd_en_q;
  logic [9:0]  rd_addr_q;
  data_kind_t  rd_kind_q;
  logic        wr_en_q;
  logic [9:0]  wr_addr_q;
  logic        wr_even_q;
  logic        wr_odd_q;

  // read check pipeline
  logic        check1_q;
  logic [9:0]  check1_addr_q;
  data_kind_t  check1_kind_q;
  logic        check2_q;
  logic [9:0]  check2_addr_q;
  data_kind_t  check2_kind_q;
  logic        expect_even;
  logic        expect_odd;
  logic [31:0] expect_word;
  logic [NUM_SLOTS-1:0] mismatch;
  logic [NUM_SLOTS-1:0] mismatch_q;
  logic [9:0]  mismatch_addr_q;
  logic [NUM_SLOTS-1:0] fail_map_q;
  logic [9:0]  fail_addr_q;
  logic [3:0]  fail_macro_q;
  logic [3:0]  first_macro;

  // bit values of a pattern word: odd bits, even bits
  function automatic logic [1:0] pattern_bits(input data_kind_t kind, input logic address_odd);
    case (kind)
      DATA_ZERO: return 2'b00;
      DATA_ONE: return 2'b11;
      DATA_CHECK: return address_odd ? 2'b10 : 2'b01;
      default: return address_odd ? 2'b01 : 2'b10;
    endcase
  endfunction

  // synchronise the ingest acknowledges
  for (genvar n = 0; n < NUM_SOURCES; n++) begin : g_sync_ack
    advb_sync2 u_sync_ack (
      .clk(clk_link),
      .rst_n(rst_link_n),
      .d(bist_ack_pix[n]),
      .q(ack_sync[n])
    );
  end

  assign all_ack = &ack_sync;
  assign no_ack = ~|ack_sync;

  // decode March C- and checkerboard elements
  always_comb begin
    element_down = 1'b0;
    element_read = 1'b0;
    element_write = 1'b0;
    read_kind = DATA_ZERO;
    write_kind = DATA_ZERO;
    case (element_q)
      4'd0: begin
        element_write = 1'b1;
        write_kind = DATA_ZERO;
      end
      4'd1: begin
        element_read = 1'b1;
        read_kind = DATA_ZERO;
        element_write = 1'b1;
        write_kind = DATA_ONE;
      end
      4'd2: begin
        element_read = 1'b1;
        read_kind = DATA_ONE;
        element_write = 1'b1;
        write_kind = DATA_ZERO;
      end
      4'd3: begin
        element_down = 1'b1;
        element_read = 1'b1;
        read_kind = DATA_ZERO;
        element_write = 1'b1;
        write_kind = DATA_ONE;
      end
      4'd4: begin
        element_down = 1'b1;
        element_read = 1'b1;
        read_kind = DATA_ONE;
        element_write = 1'b1;
        write_kind = DATA_ZERO;
      end
      4'd5: begin
        element_read = 1'b1;
        read_kind = DATA_ZERO;
      end
      4'd6: begin
        element_write = 1'b1;
        write_kind = DATA_CHECK;
      end
      4'd7: begin
        element_read = 1'b1;
        read_kind = DATA_CHECK;
      end
      4'd8: begin
        element_write = 1'b1;
        write_kind = DATA_INVERSE;
      end
      default: begin
        element_read = 1'b1;
        read_kind = DATA_INVERSE;
      end
    endcase
  end

  // a read-write element writes each address one step after reading it,
  // so the write always trails the read by one address
  assign step_prev = step_q[9:0] - 10'd1;
  assign read_addr = element_down ? ~step_q[9:0] : step_q[9:0];
  assign write_addr = element_read ? (element_down ? ~step_prev : step_prev) : read_addr;
  assign issue_read = (state_q == BIST_RUN) & element_read & ~step_q[10];
  assign issue_write = (state_q == BIST_RUN) & element_write & (~element_read | (step_q != 11'd0));
  assign element_end = (element_read & element_write) ? step_q[10] : (step_q == 11'd1023);
  assign run_end = element_end & (element_q == LAST_ELEMENT);

  // step through the BIST sequence
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      state_q <= BIST_IDLE;
      wait_q <= '0;
      req_q <= 1'b0;
      flush_q <= 1'b0;
      bist_en_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      element_q <= '0;
      step_q <= '0;
    end else begin
      case (state_q)
        BIST_IDLE: begin
          if (bist_start) begin
            state_q <= BIST_DRAIN;
            req_q <= 1'b1;
            busy_q <= 1'b1;
            done_q <= 1'b0;
            fail_q <= 1'b0;
            wait_q <= '0;
          end
        end

        // sources stopped and the link idle for a whole drain time
        BIST_DRAIN: begin
          if (~(all_ack & fb_idle)) begin
            wait_q <= '0;
          end else if (wait_q == DRAIN_CYCLES - 6'd1) begin
            state_q <= BIST_FLUSH;
            flush_q <= 1'b1;
            wait_q <= '0;
          end else begin
            wait_q <= wait_q + 6'd1;
          end
        end

        // free every slot through its handshake
        BIST_FLUSH: begin
          if (wait_q != FLUSH_CYCLES) begin
            wait_q <= wait_q + 6'd1;
          end else if (poster_idle) begin
            state_q <= BIST_QUIET_IN;
            wait_q <= '0;
          end
        end

        BIST_QUIET_IN: begin
          wait_q <= wait_q + 6'd1;
          if (wait_q == QUIET_CYCLES - 6'd1) begin
            state_q <= BIST_SETTLE_IN;
            bist_en_q <= 1'b1;
            wait_q <= '0;
          end
        end

        BIST_SETTLE_IN: begin
          wait_q <= wait_q + 6'd1;
          if (wait_q == QUIET_CYCLES - 6'd1) begin
            state_q <= BIST_RUN;
            element_q <= '0;
            step_q <= '0;
            wait_q <= '0;
          end
        end

        BIST_RUN: begin
          if (run_end) begin
            state_q <= BIST_SETTLE_OUT;
          end else if (element_end) begin
            element_q <= element_q + 4'd1;
            step_q <= '0;
          end else begin
            step_q <= step_q + 11'd1;
          end
        end

        BIST_SETTLE_OUT: begin
          wait_q <= wait_q + 6'd1;
          if (wait_q == SETTLE_OUT_CYCLES - 6'd1) begin
            state_q <= BIST_QUIET_OUT;
            bist_en_q <= 1'b0;
            wait_q <= '0;
          end
        end

        BIST_QUIET_OUT: begin
          wait_q <= wait_q + 6'd1;
          if (wait_q == QUIET_CYCLES - 6'd1) begin
            state_q <= BIST_RELEASE;
            req_q <= 1'b0;
            flush_q <= 1'b0;
            wait_q <= '0;
          end
        end

        // the sources have seen the request fall
        BIST_RELEASE: begin
          if (no_ack) begin
            state_q <= BIST_IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
            fail_q <= |fail_map_q;
          end
        end

        default: begin
          state_q <= BIST_IDLE;
        end
      endcase
    end
  end

  // register the memory operations
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rd_en_q <= 1'b0;
      rd_addr_q <= '0;
      rd_kind_q <= DATA_ZERO;
      wr_en_q <= 1'b0;
      wr_addr_q <= '0;
      wr_even_q <= 1'b0;
      wr_odd_q <= 1'b0;
    end else begin
      rd_en_q <= issue_read;
      if (issue_read) begin
        rd_addr_q <= read_addr;
        rd_kind_q <= read_kind;
      end
      wr_en_q <= issue_write;
      if (issue_write) begin
        wr_addr_q <= write_addr;
        {wr_odd_q, wr_even_q} <= pattern_bits(write_kind, write_addr[0]);
      end
    end
  end

  assign bist_wr_en = wr_en_q;
  assign bist_wr_addr = wr_addr_q;
  assign bist_wr_data = {16{wr_odd_q, wr_even_q}};
  assign bist_rd_en = rd_en_q;
  assign bist_rd_addr = rd_addr_q;

  // follow each read to its capture register, two cycles after issue
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      check1_q <= 1'b0;
      check1_addr_q <= '0;
      check1_kind_q <= DATA_ZERO;
      check2_q <= 1'b0;
      check2_addr_q <= '0;
      check2_kind_q <= DATA_ZERO;
    end else begin
      check1_q <= rd_en_q;
      check1_addr_q <= rd_addr_q;
      check1_kind_q <= rd_kind_q;
      check2_q <= check1_q;
      check2_addr_q <= check1_addr_q;
      check2_kind_q <= check1_kind_q;
    end
  end

  // compare all macros against the expected word
  assign {expect_odd, expect_even} = pattern_bits(check2_kind_q, check2_addr_q[0]);
  assign expect_word = {16{expect_odd, expect_even}};

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      mismatch[s] = check2_q & (slot_rdata[s] != expect_word);
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      mismatch_q <= '0;
      mismatch_addr_q <= '0;
    end else begin
      mismatch_q <= mismatch;
      mismatch_addr_q <= check2_addr_q;
    end
  end

  // find the lowest failing macro
  always_comb begin
    first_macro = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (mismatch_q[s]) begin
        first_macro = 4'(s);
      end
    end
  end

  // collect the result
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      fail_map_q <= '0;
      fail_addr_q <= '0;
      fail_macro_q <= '0;
    end else if ((state_q == BIST_IDLE) & bist_start) begin
      fail_map_q <= '0;
      fail_addr_q <= '0;
      fail_macro_q <= '0;
    end else if (|mismatch_q) begin
      fail_map_q <= fail_map_q | mismatch_q;
      if (fail_map_q == '0) begin
        fail_addr_q <= mismatch_addr_q;
        fail_macro_q <= first_macro;
      end
    end
  end

  assign bist_req_link = req_q;
  assign flush = flush_q;
  assign bist_en = bist_en_q;
  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;
  assign fail_map = fail_map_q;
  assign fail_addr = fail_addr_q;
  assign fail_macro = fail_macro_q;

  // the kit's model hides a read and a write on one address in one cycle
  no_same_address: assert property (@(posedge clk_link) disable iff (!rst_link_n)
    !(wr_en_q && rd_en_q && (wr_addr_q == rd_addr_q)));

endmodule
