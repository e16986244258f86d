// Credit scheduler

module advb_scheduler
  import advb_pkg::*;
(
  input  logic                   clk_link,
  input  logic                   rst_link_n,

  input  logic [15:0]            share_next_axi [NUM_SOURCES],
  input  logic [15:0]            line_time_next_axi,
  input  logic                   commit_axi,
  output logic                   commit_refused,
  output logic [15:0]            share_now [NUM_SOURCES],
  output logic [15:0]            line_time_now,

  input  logic [10:0]            active_width_axi [NUM_SOURCES],
  input  logic [3:0]             min_idle,

  output logic [NUM_SOURCES-1:0] eligible,
  output logic                   pick_enable,
  input  logic                   pick_valid,
  input  table_entry_t           picked_a,
  input  table_entry_t           picked_b,

  input  logic                   fb_request,
  output logic                   fb_grant,
  output table_entry_t           fb_frame,

  input  logic                   bist_hold,
  output logic [CREDIT_BITS-1:0] credit [NUM_SOURCES]
);

  localparam logic [15:0] LINE_TIME_RESET = 16'd5440;
  localparam logic [15:0] SHARE_RESET = 16'd1088;
  localparam logic [COST_BITS-1:0] LINE_FIXED_COST =
    COST_BITS'(CONTAINER_HEADER_WORDS + 2 * FRAME_OVERHEAD);

  logic                          commit_seen_q;
  logic                          commit_edge;
  logic [18:0]                   share_sum;
  logic                          share_fits_q;
  logic                          refused_q;
  logic [15:0]                   share_now_q [NUM_SOURCES];
  logic [15:0]                   line_time_now_q;

  logic [15:0]                   line_count_q;
  logic                          refill;

  logic [COST_BITS-1:0]          largest_q [NUM_SOURCES];
  logic signed [CREDIT_BITS-1:0] credit_q [NUM_SOURCES];
  logic signed [CREDIT_BITS-1:0] credit_base [NUM_SOURCES];
  logic signed [CREDIT_BITS-1:0] credit_next [NUM_SOURCES];
  logic [NUM_SOURCES-1:0]        eligible_q;

  logic                          pick_fire;
  logic                          b_pending_q;
  table_entry_t                  b_frame_q;

  // commit: sum check one cycle ahead, apply on the commit pulse's first clk_link cycle
  always_comb begin
    share_sum = '0;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      share_sum = share_sum + 19'(share_next_axi[source]);
    end
  end

  assign commit_edge = commit_axi && !commit_seen_q;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      commit_seen_q <= 1'b0;
      share_fits_q <= 1'b0;
      refused_q <= 1'b0;
      line_time_now_q <= LINE_TIME_RESET;
      for (int source = 0; source < NUM_SOURCES; source++) begin
        share_now_q[source] <= SHARE_RESET;
      end
    end else begin
      commit_seen_q <= commit_axi;
      share_fits_q <= share_sum <= {3'b000, line_time_next_axi};
      refused_q <= commit_edge && !share_fits_q;
      if (commit_edge && share_fits_q) begin
        line_time_now_q <= line_time_next_axi;
        share_now_q <= share_next_axi;
      end
    end
  end

  assign commit_refused = refused_q;
  assign share_now = share_now_q;
  assign line_time_now = line_time_now_q;

  // line time; the counter starts at its end so the first refill comes right after reset
  assign refill = ({1'b0, line_count_q} + 17'd1) >= {1'b0, line_time_now_q};

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      line_count_q <= LINE_TIME_RESET - 16'd1;
    end else if (refill) begin
      line_count_q <= '0;
    end else begin
      line_count_q <= line_count_q + 16'd1;
    end
  end

  // largest line cost per source: N + container header + two frames' overheads and idles.
  // It resets to its maximum so that no source is eligible before the first load.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      for (int source = 0; source < NUM_SOURCES; source++) begin
        largest_q[source] <= '1;
      end
    end else begin
      for (int source = 0; source < NUM_SOURCES; source++) begin
        largest_q[source] <= (active_width_axi[source] >> 1) + (active_width_axi[source] >> 2)
                             + LINE_FIXED_COST + COST_BITS'({min_idle, 1'b0});
      end
    end
  end

  // pick and grant
  assign pick_enable = fb_request && !b_pending_q && !bist_hold;
  assign pick_fire = pick_enable && pick_valid;
  assign fb_grant = pick_fire || (fb_request && b_pending_q);
  assign fb_frame = b_pending_q ? b_frame_q : picked_a;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      b_pending_q <= 1'b0;
      b_frame_q <= '0;
    end else if (pick_fire) begin
      b_pending_q <= 1'b1;
      b_frame_q <= picked_b;
    end else if (fb_request) begin
      b_pending_q <= 1'b0;
    end
  end

  // credit: refill, ceiling, then the debit of this cycle's pick
  always_comb begin
    for (int source = 0; source < NUM_SOURCES; source++) begin
      credit_base[source] = credit_q[source];
      if (refill) begin
        if (credit_q[source] > $signed({7'b0, largest_q[source]})) begin
          credit_base[source] = $signed({2'b00, share_now_q[source]}) + $signed({7'b0, largest_q[source]});
        end else begin
          credit_base[source] = credit_q[source] + $signed({2'b00, share_now_q[source]});
        end
      end
      credit_next[source] = credit_base[source];
      if (pick_fire && picked_a.src == 3'(source)) begin
        credit_next[source] = credit_base[source] - $signed({7'b0, picked_a.cost});
      end
    end
  end

  // Eligibility follows the credit register one cycle later. No pick can use the stale bit,
  // because the line's frame B is granted between two picks.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      eligible_q <= '0;
      for (int source = 0; source < NUM_SOURCES; source++) begin
        credit_q[source] <= '0;
      end
    end else begin
      for (int source = 0; source < NUM_SOURCES; source++) begin
        credit_q[source] <= credit_next[source];
        eligible_q[source] <= credit_q[source] >= $signed({7'b0, largest_q[source]});
      end
    end
  end

  assign eligible = eligible_q;

  always_comb begin
    for (int source = 0; source < NUM_SOURCES; source++) begin
      credit[source] = credit_q[source];
    end
  end

  // no pick in the cycle after a pick
  pick_spacing: assert property (@(posedge clk_link) disable iff (!rst_link_n) pick_fire |=> !pick_fire);

endmodule
