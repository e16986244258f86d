// Deadline table

module advb_deadline_table
  import advb_pkg::*;
#(
  parameter int TABLE_DEPTH = 28
) (
  input  logic                     clk_link,
  input  logic                     rst_link_n,
  input  logic                     scan_en,
  input  logic [DEADLINE_BITS-1:0] now,

  input  logic                     insert_valid,
  input  table_entry_t             insert_a,
  input  table_entry_t             insert_b,
  output logic                     insert_ready,

  input  logic                     pick_enable,
  input  logic [NUM_SOURCES-1:0]   eligible,
  output logic                     pick_valid,
  output table_entry_t             picked_a,
  output table_entry_t             picked_b,

  input  logic                     flush,
  output logic [5:0]               occupancy,
  output logic                     late_event
);

  localparam int PREFIX_LEVELS = $clog2(TABLE_DEPTH);
  localparam logic [DEADLINE_BITS-1:0] LATE_SPAN = DEADLINE_BITS'((1 << 16) + 1);

  table_entry_t             entry_q [TABLE_DEPTH];
  table_entry_t             entry_ext [TABLE_DEPTH + 2];
  table_entry_t             entry_next [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0]   entry_enable;
  logic [TABLE_DEPTH-1:0]   entry_clk;

  logic [TABLE_DEPTH-1:0]   valid;
  logic [TABLE_DEPTH-1:0]   late_q;
  logic [TABLE_DEPTH-1:0]   late_match;
  logic [TABLE_DEPTH+1:0]   late_ext;
  logic [TABLE_DEPTH-1:0]   late_next;
  logic [DEADLINE_BITS-1:0] late_boundary;

  logic [NUM_SOURCES+2:0]   eligible_by_src;
  logic [TABLE_DEPTH-1:0]   candidate;
  logic [TABLE_DEPTH-1:0]   prefix [PREFIX_LEVELS + 1];
  logic [TABLE_DEPTH-1:0]   found;
  logic [TABLE_DEPTH-1:0]   pick_onehot;
  logic                     pick_fire;
  logic [TABLE_DEPTH-1:0]   shift;

  logic                     insert_fire;
  logic [TABLE_DEPTH+1:0]   keep;
  logic [TABLE_DEPTH-1:0]   keep_after;
  logic [TABLE_DEPTH+1:0]   keep_below;
  logic [TABLE_DEPTH-1:0]   at_a;
  logic [TABLE_DEPTH-1:0]   at_b;
  logic [TABLE_DEPTH-1:0]   above;
  logic [TABLE_DEPTH-1:0]   take_lower;
  logic [TABLE_DEPTH-1:0]   take_upper;

  logic [5:0]               late_new_count;
  logic [5:0]               late_backlog_q;
  logic                     late_event_q;

  // a is later than b in modulo order
  function automatic logic deadline_later(logic [DEADLINE_BITS-1:0] a, logic [DEADLINE_BITS-1:0] b);
    logic [DEADLINE_BITS-1:0] difference;
    difference = a - b;
    return !difference[DEADLINE_BITS-1] && (difference != '0);
  endfunction

  // rows with two empty rows above the top
  always_comb begin
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      entry_ext[row] = entry_q[row];
      valid[row] = entry_q[row].valid;
    end
    entry_ext[TABLE_DEPTH] = '0;
    entry_ext[TABLE_DEPTH+1] = '0;
  end

  // Late clamp: a row is marked in the cycle its deadline falls more than 2^16 cycles behind now.
  // A marked row orders as now - 2^16, before every other deadline, and keeps its place.
  assign late_boundary = now - LATE_SPAN;

  always_comb begin
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      late_match[row] = valid[row] && !late_q[row] && entry_q[row].deadline == late_boundary;
    end
  end

  assign late_ext = {2'b00, late_q | late_match};

  // candidates: frame A of an eligible source
  assign eligible_by_src = {3'b000, eligible};

  always_comb begin
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      candidate[row] = valid[row] && !entry_q[row].half && eligible_by_src[entry_q[row].src];
    end
  end

  // first candidate by parallel prefix
  assign prefix[0] = candidate;
  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end
  assign found = prefix[PREFIX_LEVELS];
  assign pick_onehot = candidate & ~(found << 1);
  assign pick_valid = found[TABLE_DEPTH-1];
  assign pick_fire = pick_enable && pick_valid;
  assign shift = pick_fire ? found : '0;

  // picked pair; frame B is the row after A and differs from it only in half
  always_comb begin
    picked_a = '0;
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      picked_a |= pick_onehot[row] ? entry_q[row] : '0;
    end
    picked_b = picked_a;
    picked_b.half = 1'b1;
  end

  // insert compare, one per row
  always_comb begin
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      keep[row] = valid[row] && (late_q[row] || !deadline_later(entry_q[row].deadline, insert_a.deadline));
    end
    keep[TABLE_DEPTH] = 1'b0;
    keep[TABLE_DEPTH+1] = 1'b0;
  end

  // Compare results move with their rows, so the insert position is the one after this cycle's removal.
  always_comb begin
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      keep_after[row] = shift[row] ? keep[row+2] : keep[row];
    end
  end

  assign keep_below = {keep_after, 2'b11};
  assign insert_ready = !valid[TABLE_DEPTH-2];
  assign insert_fire = insert_valid && insert_ready && !flush;

  // row moves: A at the first row not kept, B after it, rows above move up by two
  always_comb begin
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      at_a[row] = insert_fire && !keep_after[row] && keep_below[row+1];
      at_b[row] = insert_fire && !keep_below[row+1] && keep_below[row];
      above[row] = insert_fire && !keep_below[row];
      take_lower[row] = above[row] && (row >= 2) && !shift[(row >= 2) ? row - 2 : 0];
      take_upper[row] = !above[row] && !at_a[row] && !at_b[row] && shift[row];
    end
  end

  // Rows are clocked only when they change, so a row needs no hold path.
  // Reset opens the gates too, so that a simulation whose reset starts low without an edge still clears the rows.
  assign entry_enable = {TABLE_DEPTH{flush || !rst_link_n}} | at_a | at_b | take_lower | take_upper;

  for (genvar row = 0; row < TABLE_DEPTH; row++) begin : g_row
    table_entry_t entry_state_q;

    if (row >= 2) begin : g_lower
      always_comb begin
        if (at_a[row] || at_b[row]) begin
          entry_next[row] = insert_a;
          entry_next[row].valid = 1'b1;
          entry_next[row].half = at_b[row];
        end else if (above[row]) begin
          entry_next[row] = entry_ext[row-2];
        end else begin
          entry_next[row] = entry_ext[row+2];
        end
        if (flush) begin
          entry_next[row].valid = 1'b0;
        end
      end
    end else begin : g_bottom
      always_comb begin
        if (at_a[row] || at_b[row]) begin
          entry_next[row] = insert_a;
          entry_next[row].valid = 1'b1;
          entry_next[row].half = at_b[row];
        end else begin
          entry_next[row] = entry_ext[row+2];
        end
        if (flush) begin
          entry_next[row].valid = 1'b0;
        end
      end
    end

    advb_clock_gate u_clock_gate (
      .clk       (clk_link),
      .enable    (entry_enable[row]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[row])
    );

    always_ff @(posedge entry_clk[row] or negedge rst_link_n) begin
      if (!rst_link_n) begin
        entry_state_q <= '0;
      end else begin
        entry_state_q <= entry_next[row];
      end
    end

    assign entry_q[row] = entry_state_q;
  end

  // late marks move with their rows
  always_comb begin
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      if (flush || at_a[row] || at_b[row]) begin
        late_next[row] = 1'b0;
      end else if (take_lower[row]) begin
        late_next[row] = late_ext[(row >= 2) ? row - 2 : 0];
      end else if (take_upper[row]) begin
        late_next[row] = late_ext[row+2];
      end else begin
        late_next[row] = late_ext[row];
      end
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      late_q <= '0;
    end else begin
      late_q <= late_next;
    end
  end

  // occupancy from the valid thermometer
  always_comb begin
    occupancy = '0;
    for (int row = 0; row < TABLE_DEPTH - 1; row++) begin
      if (valid[row] && !valid[row+1]) begin
        occupancy = 6'(row + 1);
      end
    end
    if (valid[TABLE_DEPTH-1]) begin
      occupancy = 6'(TABLE_DEPTH);
    end
  end

  // count newly clamped rows
  always_comb begin
    late_new_count = '0;
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      late_new_count = late_new_count + 6'(late_match[row]);
    end
  end

  // one clk_link pulse per clamped row; rows clamped together leave a backlog
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      late_backlog_q <= '0;
      late_event_q <= 1'b0;
    end else begin
      late_backlog_q <= late_backlog_q + late_new_count - 6'(late_backlog_q != '0);
      late_event_q <= late_backlog_q != '0;
    end
  end

  assign late_event = late_event_q;

  // table order, pairs, late marks
  logic [TABLE_DEPTH-1:0] in_order;
  logic [TABLE_DEPTH-1:0] pair_follows;
  logic [TABLE_DEPTH-1:0] pair_precedes;
  logic [TABLE_DEPTH-1:0] mark_in_time;
  logic                   insert_pair_matches;
  table_entry_t           insert_b_expected;

  always_comb begin
    for (int row = 0; row < TABLE_DEPTH - 1; row++) begin
      in_order[row] = !valid[row+1]
                      || (valid[row]
                          && (late_q[row]
                              || (!late_q[row+1]
                                  && !deadline_later(entry_q[row].deadline, entry_q[row+1].deadline))));
      pair_follows[row] = !valid[row] || entry_q[row].half
                          || (valid[row+1] && entry_q[row+1].half
                              && entry_q[row+1].src == entry_q[row].src
                              && entry_q[row+1].slot == entry_q[row].slot
                              && entry_q[row+1].deadline == entry_q[row].deadline
                              && late_q[row+1] == late_q[row]);
      pair_precedes[row+1] = !valid[row+1] || !entry_q[row+1].half
                             || (valid[row] && !entry_q[row].half
                                 && entry_q[row].src == entry_q[row+1].src
                                 && entry_q[row].slot == entry_q[row+1].slot);
    end
    in_order[TABLE_DEPTH-1] = 1'b1;
    pair_follows[TABLE_DEPTH-1] = !valid[TABLE_DEPTH-1] || entry_q[TABLE_DEPTH-1].half;
    pair_precedes[0] = !valid[0] || !entry_q[0].half;
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      mark_in_time[row] = !valid[row] || late_q[row] || late_match[row]
                          || !deadline_later(late_boundary, entry_q[row].deadline);
    end
    insert_b_expected = insert_a;
    insert_b_expected.half = 1'b1;
    insert_pair_matches = insert_b == insert_b_expected;
  end

  table_sorted: assert property (@(posedge clk_link) disable iff (!rst_link_n) &in_order);
  table_a_then_b: assert property (@(posedge clk_link) disable iff (!rst_link_n) &pair_follows);
  table_b_after_a: assert property (@(posedge clk_link) disable iff (!rst_link_n) &pair_precedes);
  table_late_marked: assert property (@(posedge clk_link) disable iff (!rst_link_n) &mark_in_time);
  table_insert_pair: assert property (@(posedge clk_link) disable iff (!rst_link_n)
                                      insert_valid |-> insert_pair_matches);

endmodule
