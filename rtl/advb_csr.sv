// Configuration and status registers

module advb_csr
  import advb_pkg::*;
(
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,

  // registers are word aligned and at most 24 bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reg_wr_en,
  input  logic [11:0] reg_wr_addr,
  input  logic [31:0] reg_wr_data,
  input  logic [3:0]  reg_wr_strb,
  input  logic        reg_rd_en,
  input  logic [11:0] reg_rd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rd_data,

  output logic        link_enable,
  output logic [3:0]  min_idle,
  output logic [15:0] line_time_next_axi,
  output logic [15:0] share_next_axi [NUM_SOURCES],
  output logic [15:0] line_period_axi [NUM_SOURCES],
  output logic [10:0] active_width_axi [NUM_SOURCES],
  output logic [23:0] d_id [NUM_SOURCES],
  output logic [23:0] s_id [NUM_SOURCES],
  output logic        commit_axi,
  input  logic        commit_refused,
  input  logic [15:0] share_now [NUM_SOURCES],
  input  logic [15:0] line_time_now,
  input  logic [NUM_SOURCES-1:0] eligible,
  input  logic [CREDIT_BITS-1:0] credit [NUM_SOURCES],
  input  logic [5:0]  occupancy,
  input  logic        late_event,

  output logic [NUM_SOURCES-1:0] cfg_req_axi,
  output logic [NUM_SOURCES-1:0] cfg_enable_axi,
  output logic [10:0] cfg_width_axi [NUM_SOURCES],
  output logic [11:0] cfg_height_axi [NUM_SOURCES],
  input  logic [NUM_SOURCES-1:0] cfg_ack_pix,

  output logic [NUM_SOURCES-1:0] snap_req_axi,
  input  logic [NUM_SOURCES-1:0] snap_ack_pix,
  input  logic [15:0] snap_posted [NUM_SOURCES],
  input  logic [15:0] snap_dropped [NUM_SOURCES],
  input  logic [15:0] snap_malformed [NUM_SOURCES],
  input  logic [15:0] snap_framing [NUM_SOURCES],

  output logic        bist_start_axi,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [14:0] bist_fail_map,
  input  logic [9:0]  bist_fail_addr,
  input  logic [3:0]  bist_fail_macro
);

  // register offsets (byte address bits [7:2] globally, [5:2] per source)
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_MIN_IDLE = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_LINE_TIME_NEXT = 6'h04;
  localparam logic [5:0] REG_COMMIT = 6'h05;
  localparam logic [5:0] REG_BIST_CONTROL = 6'h06;
  localparam logic [5:0] REG_BIST_STATUS = 6'h07;
  localparam logic [5:0] REG_BIST_FAIL_MAP = 6'h08;
  localparam logic [5:0] REG_BIST_FAIL_ADDR = 6'h09;
  localparam logic [5:0] REG_TABLE_STATUS = 6'h0A;
  localparam logic [5:0] REG_LATE_COUNT = 6'h0B;
  localparam logic [3:0] SRC_CONTROL = 4'h0;
  localparam logic [3:0] SRC_ACTIVE_WIDTH = 4'h1;
  localparam logic [3:0] SRC_ACTIVE_HEIGHT = 4'h2;
  localparam logic [3:0] SRC_LINE_PERIOD = 4'h3;
  localparam logic [3:0] SRC_SHARE_NEXT = 4'h4;
  localparam logic [3:0] SRC_D_ID = 4'h5;
  localparam logic [3:0] SRC_S_ID = 4'h6;
  localparam logic [3:0] SRC_SHARE = 4'h7;
  localparam logic [3:0] SRC_LINES_POSTED = 4'h8;
  localparam logic [3:0] SRC_LINES_DROPPED = 4'h9;
  localparam logic [3:0] SRC_LINES_MALFORMED = 4'hA;
  localparam logic [3:0] SRC_FRAMING_ERRORS = 4'hB;
  localparam logic [3:0] SRC_CREDIT = 4'hC;

  localparam logic [31:0] ID_VALUE = 32'h4144_5642;
  localparam logic [15:0] LINE_TIME_RESET = 16'd5440;
  localparam logic [15:0] SHARE_RESET = 16'd1088;
  localparam logic [15:0] LINE_PERIOD_RESET = 16'd5440;
  localparam logic [11:0] HEIGHT_RESET = 12'd720;

  // merge written bytes into a register value
  function automatic logic [15:0] merge16(input logic [15:0] old_value, input logic [15:0] data,
                                          input logic [1:0] strobe);
    return {strobe[1] ? data[15:8] : old_value[15:8], strobe[0] ? data[7:0] : old_value[7:0]};
  endfunction

  function automatic logic [23:0] merge24(input logic [23:0] old_value, input logic [23:0] data,
                                          input logic [2:0] strobe);
    return {strobe[2] ? data[23:16] : old_value[23:16], merge16(old_value[15:0], data[15:0], strobe[1:0])};
  endfunction

  // whole groups of 8 pixels, 1 to 160
  function automatic logic [7:0] saturate_groups(input logic [7:0] groups);
    if (groups == 8'd0) begin
      return 8'd1;
    end else if (groups > 8'(MAX_WIDTH_PX / 8)) begin
      return 8'(MAX_WIDTH_PX / 8);
    end
    return groups;
  endfunction

  function automatic logic [11:0] saturate_height(input logic [11:0] value);
    return (value == 12'd0) ? 12'd1 : value;
  endfunction

  function automatic logic [3:0] saturate_idle(input logic [3:0] value);
    if (value < 4'(MIN_IDLE_LOW)) begin
      return 4'(MIN_IDLE_LOW);
    end else if (value > 4'(MIN_IDLE_HIGH)) begin
      return 4'(MIN_IDLE_HIGH);
    end
    return value;
  endfunction

  logic        reset_clock;
  logic        wr_global;
  logic [NUM_SOURCES-1:0] wr_source;
  logic        wr_word0;
  logic        commit_q;
  logic        bist_start_q;
  logic        status_clear_q;
  logic        link_enable_q;
  logic [3:0]  min_idle_q;
  logic [15:0] line_time_next_q;
  logic        line_time_clk;
  logic        refused_q;
  logic [15:0] late_count_q;
  logic [31:0] rd_value;
  logic [31:0] rd_source_value [NUM_SOURCES];
  logic        rd_clk;
  logic [31:0] rd_data_q;

  // Gated registers keep their clock running in reset. A two-state simulator can start
  // with the reset already low and see no reset edge, so only a clock edge resets them.
  assign reset_clock = ~rst_axi_n;

  // decode the write address
  assign wr_global = reg_wr_en & (reg_wr_addr[11:8] == 4'h0);
  assign wr_word0 = reg_wr_strb[0] & reg_wr_data[0];

  for (genvar n = 0; n < NUM_SOURCES; n++) begin : g_wr_source
    assign wr_source[n] = reg_wr_en & (reg_wr_addr[11:6] == 6'(4 + n));
  end

  // issue single-cycle commands
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      commit_q <= 1'b0;
      bist_start_q <= 1'b0;
      status_clear_q <= 1'b0;
    end else begin
      commit_q <= wr_global & (reg_wr_addr[7:2] == REG_COMMIT) & wr_word0;
      bist_start_q <= wr_global & (reg_wr_addr[7:2] == REG_BIST_CONTROL) & wr_word0;
      status_clear_q <= wr_global & (reg_wr_addr[7:2] == REG_STATUS) & wr_word0;
    end
  end

  assign commit_axi = commit_q;
  assign bist_start_axi = bist_start_q;

  // write narrow global registers
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      link_enable_q <= 1'b0;
      min_idle_q <= 4'(MIN_IDLE_RESET);
    end else begin
      if (wr_global & (reg_wr_addr[7:2] == REG_CONTROL) & reg_wr_strb[0]) begin
        link_enable_q <= reg_wr_data[0];
      end
      if (wr_global & (reg_wr_addr[7:2] == REG_MIN_IDLE) & reg_wr_strb[0]) begin
        min_idle_q <= saturate_idle(reg_wr_data[3:0]);
      end
    end
  end

  assign link_enable = link_enable_q;
  assign min_idle = min_idle_q;

  // line time shadow
  advb_clock_gate u_gate_line_time (
    .clk(clk_axi),
    .enable(reset_clock | (wr_global & (reg_wr_addr[7:2] == REG_LINE_TIME_NEXT))),
    .scan_en(scan_en),
    .gated_clk(line_time_clk)
  );

  always_ff @(posedge line_time_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      line_time_next_q <= LINE_TIME_RESET;
    end else begin
      line_time_next_q <= merge16(line_time_next_q, reg_wr_data[15:0], reg_wr_strb[1:0]);
    end
  end

  assign line_time_next_axi = line_time_next_q;

  // catch single link-cycle events on clk_link; clk_axi is clk_link / 2 and the paths are timed
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      refused_q <= 1'b0;
      late_count_q <= '0;
    end else begin
      refused_q <= commit_refused | (refused_q & ~status_clear_q);
      if (late_event) begin
        late_count_q <= late_count_q + 16'd1;
      end
    end
  end

  // per-source registers and handshakes
  for (genvar n = 0; n < NUM_SOURCES; n++) begin : g_source
    logic        wr_control;
    logic        wr_width;
    logic        wr_height;
    logic        enable_q;
    logic        width_clk;
    logic [7:0]  groups_q;
    logic        height_clk;
    logic [11:0] height_q;
    logic        line_period_clk;
    logic [15:0] line_period_q;
    logic        share_clk;
    logic [15:0] share_next_q;
    logic        d_id_clk;
    logic [23:0] d_id_q;
    logic        s_id_clk;
    logic [23:0] s_id_q;
    logic        cfg_ack_sync;
    logic        cfg_pending_q;
    logic        cfg_req_q;
    logic        cfg_start;
    logic        cfg_clk;
    logic        cfg_enable_q;
    logic [7:0]  cfg_groups_q;
    logic [11:0] cfg_height_q;
    logic        snap_ack_sync;
    logic        snap_req_q;
    logic        snap_take;
    logic        snap_clk;
    logic [15:0] posted_q;
    logic [15:0] dropped_q;
    logic [15:0] malformed_q;
    logic [15:0] framing_q;

    assign wr_control = wr_source[n] & (reg_wr_addr[5:2] == SRC_CONTROL);
    assign wr_width = wr_source[n] & (reg_wr_addr[5:2] == SRC_ACTIVE_WIDTH);
    assign wr_height = wr_source[n] & (reg_wr_addr[5:2] == SRC_ACTIVE_HEIGHT);

    // source enable
    always_ff @(posedge clk_axi or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        enable_q <= 1'b0;
      end else if (wr_control & reg_wr_strb[0]) begin
        enable_q <= reg_wr_data[0];
      end
    end

    // active width, kept in groups of 8 pixels
    advb_clock_gate u_gate_width (
      .clk(clk_axi),
      .enable(reset_clock | wr_width),
      .scan_en(scan_en),
      .gated_clk(width_clk)
    );

    always_ff @(posedge width_clk or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        groups_q <= 8'(MAX_WIDTH_PX / 8);
      end else begin
        groups_q <= saturate_groups({reg_wr_strb[1] ? reg_wr_data[10:8] : groups_q[7:5],
                                     reg_wr_strb[0] ? reg_wr_data[7:3] : groups_q[4:0]});
      end
    end

    // active height
    advb_clock_gate u_gate_height (
      .clk(clk_axi),
      .enable(reset_clock | wr_height),
      .scan_en(scan_en),
      .gated_clk(height_clk)
    );

    always_ff @(posedge height_clk or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        height_q <= HEIGHT_RESET;
      end else begin
        height_q <= saturate_height({reg_wr_strb[1] ? reg_wr_data[11:8] : height_q[11:8],
                                     reg_wr_strb[0] ? reg_wr_data[7:0] : height_q[7:0]});
      end
    end

    // line period
    advb_clock_gate u_gate_line_period (
      .clk(clk_axi),
      .enable(reset_clock | (wr_source[n] & (reg_wr_addr[5:2] == SRC_LINE_PERIOD))),
      .scan_en(scan_en),
      .gated_clk(line_period_clk)
    );

    always_ff @(posedge line_period_clk or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        line_period_q <= LINE_PERIOD_RESET;
      end else begin
        line_period_q <= merge16(line_period_q, reg_wr_data[15:0], reg_wr_strb[1:0]);
      end
    end

    // share shadow
    advb_clock_gate u_gate_share (
      .clk(clk_axi),
      .enable(reset_clock | (wr_source[n] & (reg_wr_addr[5:2] == SRC_SHARE_NEXT))),
      .scan_en(scan_en),
      .gated_clk(share_clk)
    );

    always_ff @(posedge share_clk or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        share_next_q <= SHARE_RESET;
      end else begin
        share_next_q <= merge16(share_next_q, reg_wr_data[15:0], reg_wr_strb[1:0]);
      end
    end

    // destination and source identifiers
    advb_clock_gate u_gate_d_id (
      .clk(clk_axi),
      .enable(reset_clock | (wr_source[n] & (reg_wr_addr[5:2] == SRC_D_ID))),
      .scan_en(scan_en),
      .gated_clk(d_id_clk)
    );

    always_ff @(posedge d_id_clk or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        d_id_q <= '0;
      end else begin
        d_id_q <= merge24(d_id_q, reg_wr_data[23:0], reg_wr_strb[2:0]);
      end
    end

    advb_clock_gate u_gate_s_id (
      .clk(clk_axi),
      .enable(reset_clock | (wr_source[n] & (reg_wr_addr[5:2] == SRC_S_ID))),
      .scan_en(scan_en),
      .gated_clk(s_id_clk)
    );

    always_ff @(posedge s_id_clk or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        s_id_q <= '0;
      end else begin
        s_id_q <= merge24(s_id_q, reg_wr_data[23:0], reg_wr_strb[2:0]);
      end
    end

    assign active_width_axi[n] = {groups_q, 3'b000};
    assign line_period_axi[n] = line_period_q;
    assign share_next_axi[n] = share_next_q;
    assign d_id[n] = d_id_q;
    assign s_id[n] = s_id_q;

    // send the pixel-side settings by request and acknowledge
    advb_sync2 u_sync_cfg_ack (
      .clk(clk_axi),
      .rst_n(rst_axi_n),
      .d(cfg_ack_pix[n]),
      .q(cfg_ack_sync)
    );

    assign cfg_start = cfg_pending_q & ~cfg_req_q & ~cfg_ack_sync;

    always_ff @(posedge clk_axi or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        cfg_pending_q <= 1'b0;
        cfg_req_q <= 1'b0;
      end else begin
        cfg_pending_q <= wr_control | wr_width | wr_height | (cfg_pending_q & ~cfg_start);
        if (cfg_start) begin
          cfg_req_q <= 1'b1;
        end else if (cfg_ack_sync) begin
          cfg_req_q <= 1'b0;
        end
      end
    end

    // the sent set stays stable while the request is high
    advb_clock_gate u_gate_cfg (
      .clk(clk_axi),
      .enable(reset_clock | cfg_start),
      .scan_en(scan_en),
      .gated_clk(cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        cfg_enable_q <= 1'b0;
        cfg_groups_q <= '0;
        cfg_height_q <= '0;
      end else begin
        cfg_enable_q <= enable_q;
        cfg_groups_q <= groups_q;
        cfg_height_q <= height_q;
      end
    end

    assign cfg_req_axi[n] = cfg_req_q;
    assign cfg_enable_axi[n] = cfg_enable_q;
    assign cfg_width_axi[n] = {cfg_groups_q, 3'b000};
    assign cfg_height_axi[n] = cfg_height_q;

    // refresh the counter snapshot continuously
    advb_sync2 u_sync_snap_ack (
      .clk(clk_axi),
      .rst_n(rst_axi_n),
      .d(snap_ack_pix[n]),
      .q(snap_ack_sync)
    );

    assign snap_take = snap_req_q & snap_ack_sync;

    always_ff @(posedge clk_axi or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        snap_req_q <= 1'b0;
      end else begin
        snap_req_q <= ~snap_ack_sync;
      end
    end

    // the counters are stable while the acknowledge is high
    advb_clock_gate u_gate_snap (
      .clk(clk_axi),
      .enable(reset_clock | snap_take),
      .scan_en(scan_en),
      .gated_clk(snap_clk)
    );

    always_ff @(posedge snap_clk or negedge rst_axi_n) begin
      if (!rst_axi_n) begin
        posted_q <= '0;
        dropped_q <= '0;
        malformed_q <= '0;
        framing_q <= '0;
      end else begin
        posted_q <= snap_posted[n];
        dropped_q <= snap_dropped[n];
        malformed_q <= snap_malformed[n];
        framing_q <= snap_framing[n];
      end
    end

    assign snap_req_axi[n] = snap_req_q;

    // select per-source read values
    always_comb begin
      case (reg_rd_addr[5:2])
        SRC_CONTROL: rd_source_value[n] = {31'h0, enable_q};
        SRC_ACTIVE_WIDTH: rd_source_value[n] = {21'h0, groups_q, 3'b000};
        SRC_ACTIVE_HEIGHT: rd_source_value[n] = {20'h0, height_q};
        SRC_LINE_PERIOD: rd_source_value[n] = {16'h0, line_period_q};
        SRC_SHARE_NEXT: rd_source_value[n] = {16'h0, share_next_q};
        SRC_D_ID: rd_source_value[n] = {8'h00, d_id_q};
        SRC_S_ID: rd_source_value[n] = {8'h00, s_id_q};
        SRC_SHARE: rd_source_value[n] = {16'h0, share_now[n]};
        SRC_LINES_POSTED: rd_source_value[n] = {16'h0, posted_q};
        SRC_LINES_DROPPED: rd_source_value[n] = {16'h0, dropped_q};
        SRC_LINES_MALFORMED: rd_source_value[n] = {16'h0, malformed_q};
        SRC_FRAMING_ERRORS: rd_source_value[n] = {16'h0, framing_q};
        SRC_CREDIT: rd_source_value[n] = {14'h0, credit[n]};
        default: rd_source_value[n] = '0;
      endcase
    end
  end

  // select the read value
  always_comb begin
    rd_value = '0;
    if (reg_rd_addr[11:8] == 4'h0) begin
      case (reg_rd_addr[7:2])
        REG_ID: rd_value = ID_VALUE;
        REG_CONTROL: rd_value = {31'h0, link_enable_q};
        REG_MIN_IDLE: rd_value = {28'h0, min_idle_q};
        REG_STATUS: rd_value = {23'h0, eligible, 2'b00, bist_busy, refused_q};
        REG_LINE_TIME_NEXT: rd_value = {16'h0, line_time_next_q};
        REG_COMMIT: rd_value = {16'h0, line_time_now};
        REG_BIST_STATUS: rd_value = {29'h0, bist_fail, bist_done, bist_busy};
        REG_BIST_FAIL_MAP: rd_value = {17'h0, bist_fail_map};
        REG_BIST_FAIL_ADDR: rd_value = {12'h0, bist_fail_macro, 6'h00, bist_fail_addr};
        REG_TABLE_STATUS: rd_value = {26'h0, occupancy};
        REG_LATE_COUNT: rd_value = {16'h0, late_count_q};
        default: rd_value = '0;
      endcase
    end else begin
      for (int n = 0; n < NUM_SOURCES; n++) begin
        if (reg_rd_addr[11:6] == 6'(4 + n)) begin
          rd_value = rd_source_value[n];
        end
      end
    end
  end

  // register the read data
  advb_clock_gate u_gate_read (
    .clk(clk_axi),
    .enable(reset_clock | reg_rd_en),
    .scan_en(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      rd_data_q <= '0;
    end else begin
      rd_data_q <= rd_value;
    end
  end

  assign reg_rd_data = rd_data_q;

endmodule
