// Line poster

module advb_poster
  import advb_pkg::*;
(
  input  logic                     clk_link,
  input  logic                     rst_link_n,

  input  logic [NUM_SLOTS-1:0]     slot_full_pix,
  input  line_meta_t               slot_meta_pix [NUM_SLOTS],
  output logic [NUM_SLOTS-1:0]     slot_free_link,

  input  logic [15:0]              line_period_axi [NUM_SOURCES],
  input  logic [3:0]               min_idle,

  output logic                     post_valid,
  output table_entry_t             post_a,
  output table_entry_t             post_b,
  input  logic                     post_ready,

  output logic [DEADLINE_BITS-1:0] now,

  input  logic                     release_valid,
  input  logic [3:0]               release_slot,
  input  logic                     flush,
  output logic                     idle,

  output line_meta_t               slot_meta_link [NUM_SLOTS]
);

  localparam int PAIRS = NUM_SLOTS * (NUM_SLOTS - 1) / 2;
  localparam logic [DEADLINE_BITS-1:0] LATE_SPAN = DEADLINE_BITS'(1 << 16);

  logic [DEADLINE_BITS-1:0] now_q;

  logic [NUM_SLOTS-1:0]     full_sync;
  logic [NUM_SLOTS-1:0]     seen_q;
  logic [NUM_SLOTS-1:0]     rise;
  logic [NUM_SLOTS-1:0]     pending_q;
  logic [NUM_SLOTS-1:0]     oldest;
  logic [NUM_SLOTS-1:0]     free_q;
  logic [PAIRS-1:0]         lower_first_q;
  line_meta_t               meta_q [NUM_SLOTS];

  logic [NUM_SOURCES-1:0]   source_onehot;
  logic [2:0]               stamp_source;
  logic [1:0]               stamp_slot;
  line_meta_t               stamp_meta;
  logic [15:0]              stamp_period;
  logic [DEADLINE_BITS-1:0] stamp_last;
  logic [DEADLINE_BITS-1:0] stamp_earliest;
  logic [DEADLINE_BITS-1:0] stamp_deadline;
  logic [COST_BITS-1:0]     frame_cost;
  logic [COST_BITS-1:0]     stamp_cost;
  table_entry_t             stamp_entry;

  logic [DEADLINE_BITS-1:0] last_q [NUM_SOURCES];
  logic [DEADLINE_BITS-1:0] last_clamped [NUM_SOURCES];

  logic                     post_load;
  logic                     post_valid_q;
  table_entry_t             post_entry_q;

  // position of the pair (lower, upper) in the arrival-order bits
  function automatic int pair_index(int lower, int upper);
    return lower * NUM_SLOTS - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // a is later than b in modulo order
  function automatic logic deadline_later(logic [DEADLINE_BITS-1:0] a, logic [DEADLINE_BITS-1:0] b);
    logic [DEADLINE_BITS-1:0] difference;
    difference = a - b;
    return !difference[DEADLINE_BITS-1] && (difference != '0);
  endfunction

  // a lies more than 2^16 cycles before b
  function automatic logic deadline_late(logic [DEADLINE_BITS-1:0] a, logic [DEADLINE_BITS-1:0] b);
    logic [DEADLINE_BITS-1:0] difference;
    difference = a - b;
    return (difference >> 16) == DEADLINE_BITS'(2);
  endfunction

  // time base
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 1'b1;
    end
  end

  assign now = now_q;

  // full flags into clk_link
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_full
    advb_sync2 u_full_sync (
      .clk   (clk_link),
      .rst_n (rst_link_n),
      .d     (slot_full_pix[slot]),
      .q     (full_sync[slot])
    );
  end

  assign rise = full_sync & ~seen_q;

  // metadata store, loaded once per line when its full flag is seen
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      seen_q <= '0;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        meta_q[slot] <= '0;
      end
    end else begin
      seen_q <= full_sync;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (rise[slot]) begin
          meta_q[slot] <= slot_meta_pix[slot];
        end
      end
    end
  end

  assign slot_meta_link = meta_q;

  // Arrival order: one bit per pair of slots, set when the lower slot arrived first.
  // Slots that arrive in one cycle count lowest slot, hence lowest source, first.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      lower_first_q <= '0;
    end else begin
      for (int lower = 0; lower < NUM_SLOTS; lower++) begin
        for (int upper = lower + 1; upper < NUM_SLOTS; upper++) begin
          if (rise[upper]) begin
            lower_first_q[pair_index(lower, upper)] <= 1'b1;
          end else if (rise[lower]) begin
            lower_first_q[pair_index(lower, upper)] <= 1'b0;
          end
        end
      end
    end
  end

  // oldest pending slot
  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      oldest[slot] = pending_q[slot];
      for (int other = 0; other < NUM_SLOTS; other++) begin
        if (other < slot) begin
          oldest[slot] &= !pending_q[other] || !lower_first_q[pair_index(other, slot)];
        end else if (other > slot) begin
          oldest[slot] &= !pending_q[other] || lower_first_q[pair_index(slot, other)];
        end
      end
    end
  end

  // selected line
  always_comb begin
    stamp_slot = '0;
    stamp_meta = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      stamp_slot |= oldest[slot] ? 2'(slot % SLOTS_PER_SOURCE) : 2'd0;
      stamp_meta |= oldest[slot] ? meta_q[slot] : '0;
    end
    stamp_source = '0;
    stamp_period = '0;
    stamp_last = '0;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      source_onehot[source] = |oldest[source * SLOTS_PER_SOURCE +: SLOTS_PER_SOURCE];
      stamp_source |= source_onehot[source] ? 3'(source) : 3'd0;
      stamp_period |= source_onehot[source] ? line_period_axi[source] : '0;
      stamp_last |= source_onehot[source] ? last_clamped[source] : '0;
    end
  end

  // deadline: the later of now + LINE_PERIOD and the source's last deadline
  assign stamp_earliest = now_q + DEADLINE_BITS'(stamp_period);
  assign stamp_deadline = deadline_later(stamp_last, stamp_earliest) ? stamp_last : stamp_earliest;

  // line cost in link cycles: two frames, container header, close frame
  assign frame_cost = COST_BITS'(FRAME_OVERHEAD) + COST_BITS'(min_idle);
  assign stamp_cost = COST_BITS'({stamp_meta.width8, 2'b00}) + COST_BITS'({stamp_meta.width8, 1'b0})
                      + {frame_cost[COST_BITS-2:0], 1'b0}
                      + (stamp_meta.first ? COST_BITS'(CONTAINER_HEADER_WORDS) : '0)
                      + (stamp_meta.close_prev ? frame_cost : '0);

  always_comb begin
    stamp_entry = '0;
    stamp_entry.valid = 1'b1;
    stamp_entry.deadline = stamp_deadline;
    stamp_entry.src = stamp_source;
    stamp_entry.slot = stamp_slot;
    stamp_entry.container_first = stamp_meta.first;
    stamp_entry.container_last = stamp_meta.last;
    stamp_entry.close_prev = stamp_meta.close_prev;
    stamp_entry.cost = stamp_cost;
  end

  // A pair is stamped only while the table has room and the output is empty,
  // so it enters the table in the next cycle and never waits with a stale deadline.
  assign post_load = !post_valid_q && post_ready && (|pending_q) && !flush;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      pending_q <= '0;
      post_valid_q <= 1'b0;
      post_entry_q <= '0;
    end else begin
      if (flush) begin
        pending_q <= '0;
      end else begin
        pending_q <= (pending_q & ~(post_load ? oldest : '0)) | rise;
      end
      if (flush) begin
        post_valid_q <= 1'b0;
      end else if (post_load) begin
        post_valid_q <= 1'b1;
        post_entry_q <= stamp_entry;
      end else if (post_ready) begin
        post_valid_q <= 1'b0;
      end
    end
  end

  assign post_valid = post_valid_q;

  always_comb begin
    post_a = post_entry_q;
    post_b = post_entry_q;
    post_b.half = 1'b1;
  end

  // last deadline per source, clamped every cycle
  always_comb begin
    for (int source = 0; source < NUM_SOURCES; source++) begin
      last_clamped[source] = deadline_late(last_q[source], now_q) ? now_q - LATE_SPAN : last_q[source];
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      for (int source = 0; source < NUM_SOURCES; source++) begin
        last_q[source] <= '0;
      end
    end else begin
      for (int source = 0; source < NUM_SOURCES; source++) begin
        if (post_load && source_onehot[source]) begin
          last_q[source] <= stamp_deadline;
        end else begin
          last_q[source] <= last_clamped[source];
        end
      end
    end
  end

  // free side of the slot handshake
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      free_q <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (!full_sync[slot]) begin
          free_q[slot] <= 1'b0;
        end else if (flush || (release_valid && release_slot == 4'(slot))) begin
          free_q[slot] <= 1'b1;
        end
      end
    end
  end

  assign slot_free_link = free_q;
  assign idle = !(|pending_q) && !post_valid_q && !(|full_sync) && !(|free_q);

endmodule
