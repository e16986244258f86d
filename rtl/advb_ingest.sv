// Pixel ingest unit

module advb_ingest
  import advb_pkg::*;
#(
  // the unit's behaviour does not depend on its source number
  /* verilator lint_off UNUSEDPARAM */
  parameter int SOURCE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        scan_en,

  input  logic [23:0] pix_rgb,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_sof,

  input  logic        cfg_req_axi,
  input  logic        cfg_enable_axi,
  input  logic [10:0] cfg_width_axi,
  input  logic [11:0] cfg_height_axi,
  output logic        cfg_ack_pix,

  input  logic        snap_req_axi,
  output logic        snap_ack_pix,
  output logic [15:0] snap_posted,
  output logic [15:0] snap_dropped,
  output logic [15:0] snap_malformed,
  output logic [15:0] snap_framing,

  input  logic        bist_req_link,
  output logic        bist_ack_pix,

  output logic [2:0]  slot_full_pix,
  output line_meta_t  slot_meta_pix [SLOTS_PER_SOURCE],
  input  logic [2:0]  slot_free_link,

  output logic [2:0]  slot_wr_en,
  output logic [9:0]  slot_wr_addr,
  output logic [31:0] slot_wr_data
);

  typedef enum logic [1:0] {
    LINE_IGNORE,
    LINE_ACTIVE,
    LINE_DONE
  } line_state_t;

  logic        reset_clock;

  // input registers
  logic [23:0] rgb_q;
  logic        valid_q;
  logic        sol_q;
  logic        sof_q;

  // synchronised requests and free flags
  logic       cfg_req_sync;
  logic       snap_req_sync;
  logic       bist_req_sync;
  logic [2:0] free_sync;

  // configuration handshake
  logic        cfg_ack_q;
  logic        cfg_take;
  logic        cfg_clk;
  logic        pend_valid_q;
  logic        pend_enable_q;
  logic [10:0] pend_width_q;
  logic [11:0] pend_height_q;

  // configuration in force
  logic        apply;
  logic        apply_clk;
  logic        act_enable_q;
  logic [7:0]  act_width8_q;
  logic [10:0] act_wlast_q;
  logic [11:0] act_hlast_q;

  // container and line state
  line_state_t line_state_q;
  line_state_t line_state_d;
  logic        in_container_q;
  logic        in_container_d;
  logic [11:0] line_q;
  logic [11:0] line_d;
  logic        over_q;
  logic        over_d;
  logic        delivered_q;
  logic        delivered_d;
  logic        complete_q;
  logic        complete_d;
  logic        close_q;
  logic        close_d;
  logic        long_seen_q;
  logic        long_seen_d;
  logic [1:0]  cur_slot_q;
  logic [1:0]  cur_slot_d;
  logic [1:0]  last_slot_q;
  logic [1:0]  last_slot_d;
  logic [10:0] px_q;
  logic [10:0] px_d;
  logic [9:0]  word_q;
  logic [9:0]  word_d;

  // events of this cycle
  logic pixel;
  logic line_start;
  logic container_end;
  logic enable_now;
  logic slot_found;
  logic [1:0] slot_pick;
  logic [2:0] slot_avail;
  logic pack_load;
  logic word_write;
  logic [31:0] word_data;
  logic post_now;
  logic line_is_last;
  logic line_is_early;
  logic posted_inc;
  logic dropped_inc;
  logic malformed_inc;
  logic framing_inc;

  // packing and slot write
  logic        pack_clk;
  logic [23:0] pack_q;
  logic        word_clk;
  logic [2:0]  wr_en_q;
  logic [9:0]  wr_addr_q;
  logic [31:0] wr_data_q;

  // line posting
  logic       post_q;
  logic [1:0] post_slot_q;
  logic [2:0] full_q;
  line_meta_t meta_new;

  // status counters and snapshot
  logic [15:0] posted_q;
  logic [15:0] dropped_q;
  logic [15:0] malformed_q;
  logic [15:0] framing_q;
  logic        snap_ack_q;
  logic        snap_take;
  logic        snap_clk;
  logic        bist_ack_q;

  // Gated registers keep their clock running in reset. A two-state simulator can start
  // with the reset already low and see no reset edge, so only a clock edge resets them.
  assign reset_clock = ~rst_pix_n;

  // register pixel inputs
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      rgb_q <= '0;
      valid_q <= 1'b0;
      sol_q <= 1'b0;
      sof_q <= 1'b0;
    end else begin
      rgb_q <= pix_rgb;
      valid_q <= pix_valid;
      sol_q <= pix_sol;
      sof_q <= pix_sof;
    end
  end

  // synchronise requests from other clocks
  advb_sync2 u_sync_cfg (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .d(cfg_req_axi),
    .q(cfg_req_sync)
  );

  advb_sync2 u_sync_snap (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .d(snap_req_axi),
    .q(snap_req_sync)
  );

  advb_sync2 u_sync_bist (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .d(bist_req_link),
    .q(bist_req_sync)
  );

  for (genvar k = 0; k < SLOTS_PER_SOURCE; k++) begin : g_sync_free
    advb_sync2 u_sync_free (
      .clk(clk_pix),
      .rst_n(rst_pix_n),
      .d(slot_free_link[k]),
      .q(free_sync[k])
    );
  end

  // take a configuration once its request is seen
  assign cfg_take = cfg_req_sync & ~cfg_ack_q;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync;
    end
  end

  advb_clock_gate u_gate_cfg (
    .clk(clk_pix),
    .enable(reset_clock | cfg_take),
    .scan_en(scan_en),
    .gated_clk(cfg_clk)
  );

  // the request keeps the data stable while it is seen
  always_ff @(posedge cfg_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pend_enable_q <= 1'b0;
      pend_width_q <= '0;
      pend_height_q <= '0;
    end else begin
      pend_enable_q <= cfg_enable_axi;
      pend_width_q <= cfg_width_axi;
      pend_height_q <= cfg_height_axi;
    end
  end

  // apply a received configuration at sof; a source is enabled only by an applied set,
  // so the reset values of the other fields are never used
  assign apply = pixel & sof_q & pend_valid_q;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pend_valid_q <= 1'b0;
    end else if (cfg_take) begin
      pend_valid_q <= 1'b1;
    end else if (apply) begin
      pend_valid_q <= 1'b0;
    end
  end

  advb_clock_gate u_gate_apply (
    .clk(clk_pix),
    .enable(reset_clock | apply),
    .scan_en(scan_en),
    .gated_clk(apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      act_enable_q <= 1'b0;
      act_width8_q <= '0;
      act_wlast_q <= '0;
      act_hlast_q <= '0;
    end else begin
      act_enable_q <= pend_enable_q;
      act_width8_q <= pend_width_q[10:3];
      act_wlast_q <= pend_width_q - 11'd1;
      act_hlast_q <= pend_height_q - 12'd1;
    end
  end

  // pick a free slot round robin after the last one used
  always_comb begin
    for (int k = 0; k < SLOTS_PER_SOURCE; k++) begin
      slot_avail[k] = ~full_q[k] & ~free_sync[k] & ~(post_q & (post_slot_q == 2'(k)));
    end
  end

  assign slot_found = |slot_avail;

  always_comb begin
    case (last_slot_q)
      2'd0: slot_pick = slot_avail[1] ? 2'd1 : (slot_avail[2] ? 2'd2 : 2'd0);
      2'd1: slot_pick = slot_avail[2] ? 2'd2 : (slot_avail[0] ? 2'd0 : 2'd1);
      default: slot_pick = slot_avail[0] ? 2'd0 : (slot_avail[1] ? 2'd1 : 2'd2);
    endcase
  end

  // form a word from the previous and current pixel
  always_comb begin
    case (px_q[1:0])
      2'd1: word_data = {pack_q, rgb_q[23:16]};
      2'd2: word_data = {pack_q[15:0], rgb_q[23:8]};
      default: word_data = {pack_q[7:0], rgb_q};
    endcase
  end

  // track lines and containers
  assign pixel = valid_q & ~bist_req_sync;
  assign enable_now = pend_valid_q ? pend_enable_q : act_enable_q;
  assign line_is_last = (line_q == act_hlast_q);
  assign line_is_early = (line_q < act_hlast_q);

  always_comb begin
    line_state_d = line_state_q;
    in_container_d = in_container_q;
    line_d = line_q;
    over_d = over_q;
    delivered_d = delivered_q;
    complete_d = complete_q;
    close_d = close_q;
    long_seen_d = long_seen_q;
    cur_slot_d = cur_slot_q;
    last_slot_d = last_slot_q;
    px_d = px_q;
    word_d = word_q;
    line_start = 1'b0;
    container_end = 1'b0;
    pack_load = 1'b0;
    word_write = 1'b0;
    post_now = 1'b0;
    posted_inc = 1'b0;
    dropped_inc = 1'b0;
    malformed_inc = 1'b0;
    framing_inc = 1'b0;

    if (bist_req_sync) begin
      // stop at once and discard the line in progress
      container_end = in_container_q;
      in_container_d = 1'b0;
      line_state_d = LINE_IGNORE;
    end else if (pixel & (sol_q | sof_q)) begin
      // a line that ends before its width is discarded
      if (line_state_q == LINE_ACTIVE) begin
        malformed_inc = 1'b1;
      end
      line_state_d = LINE_IGNORE;

      if (sof_q) begin
        // a container that ends early is a framing error
        container_end = in_container_q;
        if (in_container_q & ~over_q & line_is_early) begin
          framing_inc = 1'b1;
        end
        in_container_d = enable_now;
        line_d = '0;
        over_d = 1'b0;
        delivered_d = 1'b0;
        complete_d = 1'b0;
        line_start = enable_now;
      end else if (in_container_q) begin
        // lines past the height are dropped
        if (over_q | ~line_is_early) begin
          over_d = 1'b1;
          framing_inc = 1'b1;
        end else begin
          line_d = line_q + 12'd1;
          line_start = 1'b1;
        end
      end
    end else if (pixel & (line_state_q == LINE_ACTIVE)) begin
      pack_load = 1'b1;
      word_write = (px_q[1:0] != 2'd0);
      px_d = px_q + 11'd1;
      if (word_write) begin
        word_d = word_q + 10'd1;
      end
      if (px_q == act_wlast_q) begin
        post_now = 1'b1;
        line_state_d = LINE_DONE;
        long_seen_d = 1'b0;
      end
    end else if (pixel & (line_state_q == LINE_DONE) & ~long_seen_q) begin
      // pixels past the width count once per line
      malformed_inc = 1'b1;
      long_seen_d = 1'b1;
    end

    // a container left open asks the link to close it
    if (container_end & delivered_q & ~complete_q) begin
      close_d = 1'b1;
    end

    // take a slot for the new line and keep its first pixel
    if (line_start) begin
      if (slot_found) begin
        line_state_d = LINE_ACTIVE;
        cur_slot_d = slot_pick;
        pack_load = 1'b1;
        px_d = 11'd1;
        word_d = '0;
      end else begin
        dropped_inc = 1'b1;
      end
    end

    // post a complete line
    if (post_now) begin
      posted_inc = 1'b1;
      delivered_d = 1'b1;
      close_d = 1'b0;
      last_slot_d = cur_slot_q;
      if (line_is_last) begin
        complete_d = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      line_state_q <= LINE_IGNORE;
      in_container_q <= 1'b0;
      line_q <= '0;
      over_q <= 1'b0;
      delivered_q <= 1'b0;
      complete_q <= 1'b0;
      close_q <= 1'b0;
      long_seen_q <= 1'b0;
      cur_slot_q <= 2'd0;
      last_slot_q <= 2'd2;
      px_q <= '0;
      word_q <= '0;
    end else begin
      line_state_q <= line_state_d;
      in_container_q <= in_container_d;
      line_q <= line_d;
      over_q <= over_d;
      delivered_q <= delivered_d;
      complete_q <= complete_d;
      close_q <= close_d;
      long_seen_q <= long_seen_d;
      cur_slot_q <= cur_slot_d;
      last_slot_q <= last_slot_d;
      px_q <= px_d;
      word_q <= word_d;
    end
  end

  // hold the previous pixel for packing
  advb_clock_gate u_gate_pack (
    .clk(clk_pix),
    .enable(reset_clock | pack_load),
    .scan_en(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pack_q <= '0;
    end else begin
      pack_q <= rgb_q;
    end
  end

  // write words into the line's slot
  advb_clock_gate u_gate_word (
    .clk(clk_pix),
    .enable(reset_clock | word_write),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      wr_addr_q <= '0;
      wr_data_q <= '0;
    end else begin
      wr_addr_q <= word_q;
      wr_data_q <= word_data;
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      wr_en_q <= '0;
    end else begin
      for (int k = 0; k < SLOTS_PER_SOURCE; k++) begin
        wr_en_q[k] <= word_write & (cur_slot_q == 2'(k));
      end
    end
  end

  assign slot_wr_en = wr_en_q;
  assign slot_wr_addr = wr_addr_q;
  assign slot_wr_data = wr_data_q;

  // describe the line for the link
  always_comb begin
    meta_new.width8 = act_width8_q;
    meta_new.line = line_q;
    meta_new.first = ~delivered_q;
    meta_new.last = line_is_last;
    meta_new.close_prev = close_q;
  end

  for (genvar k = 0; k < SLOTS_PER_SOURCE; k++) begin : g_meta
    logic meta_clk;
    line_meta_t meta_q;

    advb_clock_gate u_gate_meta (
      .clk(clk_pix),
      .enable(reset_clock | (post_now & (cur_slot_q == 2'(k)))),
      .scan_en(scan_en),
      .gated_clk(meta_clk)
    );

    always_ff @(posedge meta_clk or negedge rst_pix_n) begin
      if (!rst_pix_n) begin
        meta_q <= '0;
      end else begin
        meta_q <= meta_new;
      end
    end

    assign slot_meta_pix[k] = meta_q;
  end

  // raise full one cycle after the last word, when the macro takes it
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      post_q <= 1'b0;
      post_slot_q <= 2'd0;
      full_q <= '0;
    end else begin
      post_q <= post_now;
      if (post_now) begin
        post_slot_q <= cur_slot_q;
      end
      for (int k = 0; k < SLOTS_PER_SOURCE; k++) begin
        full_q[k] <= (full_q[k] & ~free_sync[k]) | (post_q & (post_slot_q == 2'(k)));
      end
    end
  end

  assign slot_full_pix = full_q;

  // count line events
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      posted_q <= '0;
      dropped_q <= '0;
      malformed_q <= '0;
      framing_q <= '0;
    end else begin
      if (posted_inc) begin
        posted_q <= posted_q + 16'd1;
      end
      if (dropped_inc) begin
        dropped_q <= dropped_q + 16'd1;
      end
      if (malformed_inc) begin
        malformed_q <= malformed_q + 16'd1;
      end
      if (framing_inc) begin
        framing_q <= framing_q + 16'd1;
      end
    end
  end

  // snapshot the counters on request
  assign snap_take = snap_req_sync & ~snap_ack_q;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      snap_ack_q <= 1'b0;
    end else begin
      snap_ack_q <= snap_req_sync;
    end
  end

  advb_clock_gate u_gate_snap (
    .clk(clk_pix),
    .enable(reset_clock | snap_take),
    .scan_en(scan_en),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      snap_posted <= '0;
      snap_dropped <= '0;
      snap_malformed <= '0;
      snap_framing <= '0;
    end else begin
      snap_posted <= posted_q;
      snap_dropped <= dropped_q;
      snap_malformed <= malformed_q;
      snap_framing <= framing_q;
    end
  end

  // acknowledge the BIST request
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      bist_ack_q <= 1'b0;
    end else begin
      bist_ack_q <= bist_req_sync;
    end
  end

  assign cfg_ack_pix = cfg_ack_q;
  assign snap_ack_pix = snap_ack_q;
  assign bist_ack_pix = bist_ack_q;

endmodule
