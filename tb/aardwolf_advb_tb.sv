// Aardwolf-ADVB top-level testbench

module aardwolf_advb_tb;

  import advb_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // bench margins in link cycles
  localparam int POST_MARGIN = 40;
  localparam int RELEASE_MARGIN = 80;
  localparam int IDLE_LATENCY = 60;
  localparam int IDLE_PATIENCE = 8;
  localparam int REFILL_SLACK = 8;
  localparam int EDF_MARGIN = 64;
  localparam int POST_ESTIMATE = 10;
  localparam real CONFIG_SETTLE_NS = 600.0;
  localparam int MAX_ERRORS = 25;
  localparam int AXI_TIMEOUT = 400;
  localparam int LINE_LIMIT = 2048;
  localparam int CONTAINER_LIMIT = 1024;
  localparam int COMMAND_LIMIT = 2048;

  typedef enum int {
    LINE_OPEN,
    LINE_COMPLETE,
    LINE_SHORT,
    LINE_OVER_HEIGHT,
    LINE_IGNORED,
    LINE_ABORTED,
    LINE_FLUSHED
  } line_status_t;

  typedef struct {
    int epoch;
    int container;
    int line;
    int width;
    int height;
    line_status_t status;
    longint start_cycle;
    longint done_cycle;
    longint deadline;
    bit deadline_known;
    bit at_risk;
    bit delivered;
    longint sof_cycle;
    int rivals;
    longint release_cycle;
  } line_record_t;

  typedef struct {
    int height;
    int lines_started;
    bit ended_short;
    bit cut;
  } container_record_t;

  typedef enum int {PORT_IDLE, PORT_FRAME} port_state_t;
  typedef enum int {AWAIT_LINE, AWAIT_A, AWAIT_B} line_state_t;

  // clocks, reset and test pins
  logic clk_link = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // pixel sources
  logic [23:0] pix_rgb [NUM_SOURCES];
  logic pix_valid [NUM_SOURCES];
  logic pix_sol [NUM_SOURCES];
  logic pix_sof [NUM_SOURCES];

  // link
  wire [31:0] pcs_txd;
  wire [3:0] pcs_txk;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = 12'h000;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'h0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'h000;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  aardwolf_advb dut (
    .clk_link(clk_link),
    .clk_pix(clk_pix),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix0_rgb(pix_rgb[0]),
    .pix0_valid(pix_valid[0]),
    .pix0_sol(pix_sol[0]),
    .pix0_sof(pix_sof[0]),
    .pix1_rgb(pix_rgb[1]),
    .pix1_valid(pix_valid[1]),
    .pix1_sol(pix_sol[1]),
    .pix1_sof(pix_sof[1]),
    .pix2_rgb(pix_rgb[2]),
    .pix2_valid(pix_valid[2]),
    .pix2_sol(pix_sol[2]),
    .pix2_sof(pix_sof[2]),
    .pix3_rgb(pix_rgb[3]),
    .pix3_valid(pix_valid[3]),
    .pix3_sol(pix_sol[3]),
    .pix3_sof(pix_sof[3]),
    .pix4_rgb(pix_rgb[4]),
    .pix4_valid(pix_valid[4]),
    .pix4_sol(pix_sol[4]),
    .pix4_sof(pix_sof[4]),
    .pcs_txd(pcs_txd),
    .pcs_txk(pcs_txk),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // run state
  string test_name = "sustained";
  int error_count = 0;
  longint link_cycle = 0;
  real link_period_ns = 9.411;
  real pix_period_ns = 13.468;
  real watchdog_ns = 1.0e6;
  bit judging = 1'b0;
  int reset_epoch = 0;
  longint reset_fall_cycle = 0;
  logic [31:0] stimulus_random = 32'h1234ABCD;
  bit verbose = 1'b0;

  // register model: values written, as the registers hold them
  int csr_enable [NUM_SOURCES];
  int csr_width [NUM_SOURCES];
  int csr_height [NUM_SOURCES];
  int csr_line_period [NUM_SOURCES];
  int csr_share_next [NUM_SOURCES];
  int csr_share [NUM_SOURCES];
  logic [23:0] csr_d_id [NUM_SOURCES];
  logic [23:0] csr_s_id [NUM_SOURCES];
  int csr_line_time_next = RESET_LINE_TIME;
  int csr_line_time = RESET_LINE_TIME;
  int min_idle = RESET_MIN_IDLE;
  bit link_enable = 1'b0;
  bit commit_refused = 1'b0;
  bit bist_active = 1'b0;
  longint hold_until = 0;

  // ingest model: settings in force at each source's pixel side
  int pix_enable [NUM_SOURCES];
  int pix_width [NUM_SOURCES];
  int pix_height [NUM_SOURCES];
  bit pending_config [NUM_SOURCES];
  real pending_time_ns [NUM_SOURCES];
  bit taken [NUM_SOURCES];
  int next_line [NUM_SOURCES];

  // scoreboard
  line_record_t lines [NUM_SOURCES][LINE_LIMIT];
  int line_count [NUM_SOURCES];
  container_record_t containers [NUM_SOURCES][CONTAINER_LIMIT];
  int container_count [NUM_SOURCES];
  int walk_index [NUM_SOURCES];
  int walk_container [NUM_SOURCES];
  bit walk_posted_any [NUM_SOURCES];
  bit close_flag [NUM_SOURCES];
  bit first_pending [NUM_SOURCES];
  int containers_sent [NUM_SOURCES];
  longint last_deadline [NUM_SOURCES];
  int delivered_count [NUM_SOURCES];
  int delivered_total = 0;
  int lost_count [NUM_SOURCES];
  int expected_malformed [NUM_SOURCES];
  int expected_framing [NUM_SOURCES];
  int lines_done [NUM_SOURCES];
  bit held [NUM_SOURCES];
  longint sent_cost [NUM_SOURCES];

  // credit model: a lower bound of each source's credit
  longint credit_low [NUM_SOURCES];
  int refill_share [NUM_SOURCES];
  longint next_refill = 0;
  int stretch_interval = 0;
  bit credit_model_on = 1'b0;

  // port monitor
  port_state_t port_state = PORT_IDLE;
  line_state_t line_state = AWAIT_LINE;
  int idle_count = 1000;
  bit after_line_end = 1'b0;
  longint last_eof_cycle = 0;
  logic [31:0] frame_words [$];
  logic [31:0] frame_sof = 32'h0;
  longint frame_sof_cycle = 0;
  real frame_sof_ns = 0.0;
  int frame_gap = 0;
  int line_source = 0;
  int line_index = 0;
  bit line_first = 1'b0;
  bit line_last = 1'b0;
  logic [7:0] line_sequence = 8'h00;
  longint line_sof_cycle = 0;
  real line_sof_ns = 0.0;
  longint a_sof_cycle = 0;
  int close_source = 0;
  logic [7:0] close_sequence = 8'h00;
  longint must_sof_cycle = -1;
  int idle_wait = 0;
  int edf_source [$];
  int edf_index [$];
  bit edf_check = 1'b1;
  bit rate_check = 1'b0;
  longint rate_start = 0;
  int rate_start_credit = 0;

  // statistics and figures
  int lines_on_port = 0;
  int frames_checked = 0;
  int exact_checks = 0;
  int edf_checks = 0;
  int near_picks = 0;
  longint recent_done [16];
  int recent_source [16];
  int recent_index [16];
  int recent_next = 0;
  int near_source [$];
  int near_index [$];
  int max_line_cycles = 0;
  int b_eof_count = 0;
  real window_sof_ns [$];
  real window_end_ns [$];
  int window_cycles [$];

  // AXI master state
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  int axi_write_order = 0;
  int axi_response_delay = 0;
  int axi_first_edges = 0;
  int reset_axi_edges = 0;
  int axi_edges_after_release = 0;

  // ---------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.1f ns (link cycle %0d): %s", $realtime, link_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors, run stopped", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s %0.1f us] %s", test_name, $realtime / 1000.0, message);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks: clk_axi is clk_link divided by 2, rising with it

  initial begin : clock_generation
    if (!$value$plusargs("period_ns=%f", link_period_ns)) link_period_ns = 9.411;
    pix_period_ns = link_period_ns * 13.468 / 9.411;
    fork
      forever begin
        #(link_period_ns / 2.0);
        link_cycle = link_cycle + 1;
        if (!clk_axi && rst_n) axi_edges_after_release++;
        clk_axi = ~clk_axi;
        clk_link = 1'b1;
        #(link_period_ns / 2.0);
        clk_link = 1'b0;
      end
      begin
        #(3.3);
        forever begin
          #(pix_period_ns / 2.0);
          clk_pix = ~clk_pix;
        end
      end
    join_none
  end

  initial begin : idle_inputs
    for (int source = 0; source < NUM_SOURCES; source++) begin
      pix_rgb[source] = 24'h000000;
      pix_valid[source] = 1'b0;
      pix_sol[source] = 1'b0;
      pix_sof[source] = 1'b0;
    end
  end

  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: the run did not finish within %0.0f us", watchdog_ns / 1000.0));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  task automatic wait_pix(int cycles);
    repeat (cycles) @(posedge clk_pix);
  endtask

  // ---------------------------------------------------------------------
  // Register model

  function automatic int largest(int source);
    return largest_cost(csr_width[source], min_idle);
  endfunction

  function automatic void model_reset();
    for (int source = 0; source < NUM_SOURCES; source++) begin
      csr_enable[source] = 0;
      csr_width[source] = RESET_WIDTH;
      csr_height[source] = RESET_HEIGHT;
      csr_line_period[source] = RESET_LINE_PERIOD;
      csr_share_next[source] = RESET_SHARE;
      csr_share[source] = RESET_SHARE;
      csr_d_id[source] = 24'h000000;
      csr_s_id[source] = 24'h000000;
      pix_enable[source] = 0;
      pix_width[source] = RESET_WIDTH;
      pix_height[source] = RESET_HEIGHT;
      pending_config[source] = 1'b0;
      pending_time_ns[source] = 0.0;
      taken[source] = 1'b0;
      next_line[source] = 0;
      walk_index[source] = line_count[source];
      walk_container[source] = -1;
      walk_posted_any[source] = 1'b0;
      close_flag[source] = 1'b0;
      first_pending[source] = 1'b0;
      containers_sent[source] = 0;
      last_deadline[source] = -(64'sd1 << 40);
      delivered_count[source] = 0;
      lost_count[source] = 0;
      expected_malformed[source] = 0;
      expected_framing[source] = 0;
      sent_cost[source] = 0;
      held[source] = 1'b0;
      credit_low[source] = 0;
      refill_share[source] = RESET_SHARE;
    end
    csr_line_time_next = RESET_LINE_TIME;
    csr_line_time = RESET_LINE_TIME;
    min_idle = RESET_MIN_IDLE;
    link_enable = 1'b0;
    commit_refused = 1'b0;
    bist_active = 1'b0;
    credit_model_on = 1'b0;
    stretch_interval = 0;
    port_state = PORT_IDLE;
    line_state = AWAIT_LINE;
    idle_count = 1000;
    after_line_end = 1'b0;
    must_sof_cycle = -1;
    idle_wait = 0;
    frame_words.delete();
    edf_source.delete();
    edf_index.delete();
  endfunction

  // apply a completed register write to the model
  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    int source;
    logic [11:0] offset;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (address >= 12'h100 && address < 12'h240) begin
      source = int'((address - 12'h100) >> 6);
      offset = (address - 12'h100) & 12'h03F;
      case (offset)
        SRC_CONTROL: begin
          if (strobe[0]) csr_enable[source] = int'(data[0]);
          pending_config[source] = 1'b1;
          pending_time_ns[source] = $realtime;
        end
        SRC_ACTIVE_WIDTH: begin
          csr_width[source] = saturate_width((32'(csr_width[source]) & ~mask) | (data & mask));
          pending_config[source] = 1'b1;
          pending_time_ns[source] = $realtime;
          hold_until = link_cycle + 20;
        end
        SRC_ACTIVE_HEIGHT: begin
          csr_height[source] = saturate_height((32'(csr_height[source]) & ~mask) | (data & mask));
          pending_config[source] = 1'b1;
          pending_time_ns[source] = $realtime;
        end
        SRC_LINE_PERIOD: csr_line_period[source] = int'(((32'(csr_line_period[source]) & ~mask) | (data & mask)) & 32'hFFFF);
        SRC_SHARE_NEXT: csr_share_next[source] = int'(((32'(csr_share_next[source]) & ~mask) | (data & mask)) & 32'hFFFF);
        SRC_D_ID: csr_d_id[source] = 24'(((32'(csr_d_id[source]) & ~mask) | (data & mask)));
        SRC_S_ID: csr_s_id[source] = 24'(((32'(csr_s_id[source]) & ~mask) | (data & mask)));
        default: ;
      endcase
      return;
    end
    case (address)
      REG_CONTROL: begin
        if (strobe[0]) link_enable = data[0];
        hold_until = link_cycle + 20;
      end
      REG_MIN_IDLE: begin
        if (strobe[0]) min_idle = saturate_min_idle(data);
        hold_until = link_cycle + 20;
      end
      REG_STATUS: if (strobe[0] && data[0]) commit_refused = 1'b0;
      REG_LINE_TIME_NEXT: csr_line_time_next = int'(((32'(csr_line_time_next) & ~mask) | (data & mask)) & 32'hFFFF);
      REG_COMMIT: if (strobe[0] && data[0]) model_commit();
      default: ;
    endcase
  endfunction

  function automatic void model_commit();
    int sum;
    int old_line_time;
    bit near_refill;
    sum = 0;
    for (int source = 0; source < NUM_SOURCES; source++) sum += csr_share_next[source];
    if (sum > csr_line_time_next || csr_line_time_next == 0) begin
      commit_refused = 1'b1;
      return;
    end
    // a refill close to the commit may use either set
    near_refill = credit_model_on && (next_refill - REFILL_SLACK <= link_cycle + 2);
    old_line_time = csr_line_time;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (near_refill && csr_share[source] < csr_share_next[source]) refill_share[source] = csr_share[source];
      else refill_share[source] = csr_share_next[source];
      csr_share[source] = csr_share_next[source];
    end
    csr_line_time = csr_line_time_next;
    if (near_refill && old_line_time > csr_line_time) stretch_interval = old_line_time;
    hold_until = link_cycle + 20;
  endfunction

  // ---------------------------------------------------------------------
  // Credit model. The first refill comes in the first cycle after release,
  // later ones every LINE_TIME. Refills are placed at the latest time the
  // specification allows and debits include the close frame, so the model
  // never overstates a credit and "eligible" here is certain.

  function automatic void credit_model_start(longint released);
    for (int source = 0; source < NUM_SOURCES; source++) begin
      credit_low[source] = 0;
      refill_share[source] = csr_share[source];
    end
    next_refill = released + REFILL_SLACK;
    stretch_interval = 0;
    credit_model_on = 1'b1;
  endfunction

  function automatic void advance_credit(longint upto);
    longint ceiling;
    if (!credit_model_on) return;
    while (next_refill <= upto) begin
      for (int source = 0; source < NUM_SOURCES; source++) begin
        credit_low[source] += refill_share[source];
        ceiling = (refill_share[source] < csr_share[source] ? refill_share[source] : csr_share[source]) + largest(source);
        if (credit_low[source] > ceiling) credit_low[source] = ceiling;
        refill_share[source] = csr_share[source];
      end
      if (stretch_interval > 0) begin
        next_refill += stretch_interval;
        stretch_interval = 0;
      end else begin
        next_refill += csr_line_time;
      end
    end
  endfunction

  function automatic bit known_eligible(int source);
    return credit_model_on && credit_low[source] >= largest(source);
  endfunction

  function automatic bit checks_allowed();
    return link_enable && !bist_active && judging && rst_n && link_cycle >= hold_until;
  endfunction

  // ---------------------------------------------------------------------
  // Ingest model and line records

  function automatic void apply_pending_config(int source);
    if (!pending_config[source]) return;
    if ($realtime - pending_time_ns[source] < CONFIG_SETTLE_NS) begin
      fail($sformatf("bench: source %0d configuration written %0.0f ns before its sof", source, $realtime - pending_time_ns[source]));
    end
    pix_enable[source] = csr_enable[source];
    pix_width[source] = csr_width[source];
    pix_height[source] = csr_height[source];
    pending_config[source] = 1'b0;
  endfunction

  function automatic int slots_busy(int source);
    int busy;
    line_record_t record;
    busy = 0;
    for (int index = (walk_index[source] > 8 ? walk_index[source] - 8 : 0); index < line_count[source]; index++) begin
      record = lines[source][index];
      if (record.epoch != reset_epoch || record.status != LINE_COMPLETE) continue;
      if (index < walk_index[source] && !record.delivered) continue;
      if (record.delivered && record.release_cycle > 0 && record.release_cycle + RELEASE_MARGIN <= link_cycle) continue;
      busy++;
    end
    return busy;
  endfunction

  // classify a line at its first pixel
  function automatic int line_start(int source, bit with_sof);
    line_record_t record;
    container_record_t container;
    int last;
    record.epoch = reset_epoch;
    record.container = -1;
    record.line = 0;
    record.width = 0;
    record.height = 0;
    record.status = LINE_OPEN;
    record.start_cycle = link_cycle;
    record.done_cycle = 0;
    record.deadline = 0;
    record.deadline_known = 1'b0;
    record.at_risk = 1'b0;
    record.delivered = 1'b0;
    record.sof_cycle = 0;
    record.rivals = 0;
    record.release_cycle = 0;
    if (bist_active || !rst_n) begin
      record.status = LINE_IGNORED;
    end else begin
      if (with_sof) begin
        apply_pending_config(source);
        if (pix_enable[source] != 0) begin
          last = container_count[source] - 1;
          if (taken[source] && last >= 0 && next_line[source] > 0 && next_line[source] < containers[source][last].height) begin
            containers[source][last].ended_short = 1'b1;
            expected_framing[source]++;
          end
          container.height = pix_height[source];
          container.lines_started = 0;
          container.ended_short = 1'b0;
          container.cut = 1'b0;
          if (container_count[source] >= CONTAINER_LIMIT) $fatal(1, "bench: too many containers");
          containers[source][container_count[source]] = container;
          container_count[source]++;
          taken[source] = 1'b1;
          next_line[source] = 0;
        end else begin
          taken[source] = 1'b0;
        end
      end
      if (!taken[source]) begin
        record.status = LINE_IGNORED;
      end else begin
        last = container_count[source] - 1;
        record.container = last;
        record.line = next_line[source];
        record.width = pix_width[source];
        record.height = pix_height[source];
        next_line[source]++;
        containers[source][last].lines_started++;
        if (record.line >= record.height) begin
          record.status = LINE_OVER_HEIGHT;
          expected_framing[source]++;
        end else begin
          record.at_risk = slots_busy(source) >= 3;
        end
      end
    end
    if (line_count[source] >= LINE_LIMIT) $fatal(1, "bench: too many lines");
    lines[source][line_count[source]] = record;
    line_count[source]++;
    if (verbose) note($sformatf("source %0d line %0d starts: %s container %0d L=%0d W=%0d risk=%0d", source, line_count[source] - 1, record.status.name(), record.container, record.line, record.width, record.at_risk));
    return line_count[source] - 1;
  endfunction

  // the W-th pixel completes the line and posts it
  function automatic void line_complete(int source, int index);
    longint post;
    longint deadline;
    if (lines[source][index].epoch != reset_epoch || lines[source][index].status != LINE_OPEN) return;
    post = link_cycle + 2 + POST_ESTIMATE;
    deadline = post + csr_line_period[source];
    if (deadline < last_deadline[source]) deadline = last_deadline[source];
    last_deadline[source] = deadline;
    lines[source][index].status = LINE_COMPLETE;
    lines[source][index].done_cycle = link_cycle + 2;
    lines[source][index].deadline = deadline;
    lines[source][index].deadline_known = 1'b1;
    lines_done[source]++;
    recent_done[recent_next % 16] = link_cycle + 2;
    recent_source[recent_next % 16] = source;
    recent_index[recent_next % 16] = index;
    recent_next++;
  endfunction

  function automatic void line_end(int source, int index, int pixels);
    if (lines[source][index].epoch != reset_epoch) return;
    if (lines[source][index].status == LINE_OPEN) begin
      lines[source][index].status = LINE_SHORT;
      expected_malformed[source]++;
    end else if (lines[source][index].status == LINE_COMPLETE && pixels > lines[source][index].width) begin
      expected_malformed[source]++;
    end
  endfunction

  // a BIST aborts every ingest unit at once
  function automatic void model_bist_abort();
    int last;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      for (int index = walk_index[source]; index < line_count[source]; index++) begin
        if (lines[source][index].status == LINE_OPEN) lines[source][index].status = LINE_ABORTED;
      end
      last = container_count[source] - 1;
      if (taken[source] && last >= 0 && next_line[source] < containers[source][last].height) containers[source][last].cut = 1'b1;
      taken[source] = 1'b0;
      next_line[source] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Pixel source drivers: one process per source works through its queue

  typedef struct {
    int pixels;
    bit with_sof;
    int period;
    int gap_every;
    bit partial;
  } pixel_command_t;

  pixel_command_t pixel_commands [NUM_SOURCES][COMMAND_LIMIT];
  int pixel_issued [NUM_SOURCES];
  int pixel_started [NUM_SOURCES];
  int pixel_completed [NUM_SOURCES];

  // one line from the edge after its start: `period` pixel clocks from this line's start to the next
  task automatic pixel_line(int source, pixel_command_t command);
    int index;
    int x;
    int width;
    int cycles;
    bit gap_done;
    index = line_start(source, command.with_sof);
    width = lines[source][index].width;
    x = 0;
    cycles = 0;
    gap_done = 1'b0;
    while (x < command.pixels) begin
      if (command.gap_every > 0 && x > 0 && (x % command.gap_every) == 0 && !gap_done) begin
        pix_valid[source] = 1'b0;
        pix_sol[source] = 1'b0;
        pix_sof[source] = 1'b0;
        pix_rgb[source] = 24'(stimulus_random);
        stimulus_random = next_random(stimulus_random);
        gap_done = 1'b1;
      end else begin
        pix_rgb[source] = pixel_value(source, index, x);
        pix_valid[source] = 1'b1;
        pix_sol[source] = (x == 0);
        pix_sof[source] = (x == 0) && command.with_sof;
        if (x == width - 1) line_complete(source, index);
        x++;
        gap_done = 1'b0;
      end
      @(posedge clk_pix);
      #1.0;
      cycles++;
    end
    pix_valid[source] = 1'b0;
    pix_sol[source] = 1'b0;
    pix_sof[source] = 1'b0;
    pix_rgb[source] = 24'(stimulus_random);
    stimulus_random = next_random(stimulus_random);
    if (!command.partial) line_end(source, index, command.pixels);
    while (cycles < command.period) begin
      @(posedge clk_pix);
      cycles++;
    end
  endtask

  task automatic pixel_driver(int source);
    pixel_command_t command;
    int cycles;
    forever begin
      @(posedge clk_pix);
      while (pixel_started[source] < pixel_issued[source]) begin
        command = pixel_commands[source][pixel_started[source]];
        pixel_started[source]++;
        #1.0;
        if (command.pixels > 0) begin
          pixel_line(source, command);
        end else begin
          cycles = 1;
          while (cycles < command.period) begin
            @(posedge clk_pix);
            cycles++;
          end
        end
        pixel_completed[source]++;
      end
    end
  endtask

  initial pixel_driver(0);
  initial pixel_driver(1);
  initial pixel_driver(2);
  initial pixel_driver(3);
  initial pixel_driver(4);

  // queue a line without waiting; back-to-back lines keep their period exactly
  function automatic void queue_line(int source, int pixels, bit with_sof, int period, int gap_every = 0, bit partial = 1'b0);
    pixel_command_t command;
    command.pixels = pixels;
    command.with_sof = with_sof;
    command.period = period;
    command.gap_every = gap_every;
    command.partial = partial;
    if (pixel_issued[source] >= COMMAND_LIMIT) $fatal(1, "bench: too many pixel commands");
    pixel_commands[source][pixel_issued[source]] = command;
    pixel_issued[source]++;
  endfunction

  function automatic void queue_pause(int source, int cycles);
    queue_line(source, 0, 1'b0, cycles);
  endfunction

  task automatic wait_source(int source);
    while (pixel_completed[source] < pixel_issued[source]) @(posedge clk_pix);
  endtask

  task automatic send_line(int source, int pixels, bit with_sof, int period, int gap_every = 0);
    queue_line(source, pixels, with_sof, period, gap_every);
    wait_source(source);
  endtask

  // a line that stops in mid-line and is left open
  task automatic send_partial_line(int source, int pixels, bit with_sof);
    queue_line(source, pixels, with_sof, pixels, 0, 1'b1);
    wait_source(source);
  endtask

  function automatic void queue_container(int source, int height, int width, int period, int blanking);
    for (int line = 0; line < height; line++) queue_line(source, width, line == 0, period);
    if (blanking > 0) queue_pause(source, blanking);
  endfunction

  task automatic send_container(int source, int height, int width, int period, int blanking);
    queue_container(source, height, width, period, blanking);
    wait_source(source);
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite master: one process performs every access in order

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    string name;
  } axi_request_t;

  axi_request_t axi_requests [$];
  logic [31:0] axi_results [$];
  int axi_issued = 0;
  int axi_completed = 0;

  task automatic axi_bus_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_done;
    bit data_done;
    int edges;
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    axi_first_edges = -1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (axi_write_order != 2);
    s_axi_wvalid = (axi_write_order != 1);
    while (!(address_done && data_done) && edges <= AXI_TIMEOUT) begin
      @(posedge clk_axi);
      edges++;
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      if ((address_done || data_done) && axi_first_edges < 0) axi_first_edges = axi_edges_after_release;
      if (address_done && data_done) write_outstanding = 1'b1;
      #1.0;
      s_axi_awvalid = !address_done && (axi_write_order != 2 || data_done);
      s_axi_wvalid = !data_done && (axi_write_order != 1 || address_done);
    end
    if (!(address_done && data_done)) begin
      fail($sformatf("AXI write to 0x%03h not accepted", address));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      return;
    end
    repeat (axi_response_delay) @(posedge clk_axi);
    #1.0;
    s_axi_bready = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_axi);
      edges++;
    end while (!s_axi_bvalid && edges <= AXI_TIMEOUT);
    if (!s_axi_bvalid) fail($sformatf("AXI write to 0x%03h got no response", address));
    else if (s_axi_bresp != 2'b00) fail($sformatf("AXI write to 0x%03h: BRESP %0d", address, s_axi_bresp));
    write_outstanding = 1'b0;
    #1.0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_bus_read(logic [11:0] address, output logic [31:0] data);
    bit address_done;
    int edges;
    address_done = 1'b0;
    edges = 0;
    axi_first_edges = -1;
    data = 32'h0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!address_done && edges <= AXI_TIMEOUT) begin
      @(posedge clk_axi);
      edges++;
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        read_outstanding = 1'b1;
        axi_first_edges = axi_edges_after_release;
      end
      #1.0;
      s_axi_arvalid = !address_done;
    end
    if (!address_done) begin
      fail($sformatf("AXI read of 0x%03h not accepted", address));
      s_axi_arvalid = 1'b0;
      return;
    end
    repeat (axi_response_delay) @(posedge clk_axi);
    #1.0;
    s_axi_rready = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_axi);
      edges++;
    end while (!s_axi_rvalid && edges <= AXI_TIMEOUT);
    data = s_axi_rdata;
    if (!s_axi_rvalid) fail($sformatf("AXI read of 0x%03h got no data", address));
    else if (s_axi_rresp != 2'b00) fail($sformatf("AXI read of 0x%03h: RRESP %0d", address, s_axi_rresp));
    read_outstanding = 1'b0;
    #1.0;
    s_axi_rready = 1'b0;
  endtask

  // a finished access: the model follows each write, and reads are checked
  function automatic void axi_finish(axi_request_t request, logic [31:0] data);
    if (request.write) model_write(request.address, request.data, request.strobe);
    if (request.check && (data & request.mask) !== (request.expected & request.mask)) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", request.name, request.address, data & request.mask, request.expected & request.mask));
    end
    axi_results.push_back(data);
    axi_completed++;
  endfunction

  initial begin : axi_master
    axi_request_t request;
    logic [31:0] data;
    forever begin
      @(posedge clk_axi);
      while (axi_requests.size() > 0) begin
        request = axi_requests.pop_front();
        #1.0;
        data = 32'h0;
        if (request.write) axi_bus_write(request.address, request.data, request.strobe);
        else axi_bus_read(request.address, data);
        axi_finish(request, data);
        @(posedge clk_axi);
      end
    end
  end

  // queue an access; the master starts it at a clk_axi edge
  function automatic int axi_post(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                  bit check = 1'b0, logic [31:0] expected = 32'h0, logic [31:0] mask = 32'h0, string name = "");
    axi_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    request.name = name;
    axi_requests.push_back(request);
    axi_issued++;
    return axi_issued - 1;
  endfunction

  task automatic axi_sync();
    while (axi_completed < axi_issued) @(posedge clk_axi);
  endtask

  function automatic void post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    void'(axi_post(1'b1, address, data, strobe));
  endfunction

  function automatic void post_expect(logic [11:0] address, logic [31:0] expected, string name, logic [31:0] mask = 32'hFFFFFFFF);
    void'(axi_post(1'b0, address, 32'h0, 4'h0, 1'b1, expected, mask, name));
  endfunction

  function automatic void post_source_write(int source, logic [11:0] offset, logic [31:0] data);
    post_write(source_register(source, offset), data);
  endfunction

  // slave rules, sampled half a cycle away from the clk_axi edge
  always @(negedge clk_axi) begin : axi_checker
    if (judging && !rst_n) begin
      reset_axi_edges++;
      if (reset_axi_edges >= 2 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI ready or valid high while rst_n is low");
      end
    end else if (judging) begin
      reset_axi_edges = 0;
      if (s_axi_bvalid && !write_outstanding) fail("BVALID without a write in flight");
      if (s_axi_rvalid && !read_outstanding) fail("RVALID without a read in flight");
      if (write_outstanding && (s_axi_awready || s_axi_wready)) fail("AWREADY or WREADY high before the write response was taken");
      if (read_outstanding && s_axi_arready) fail("ARREADY high before the read data was taken");
    end
  end

  // register access with the model kept in step
  task automatic csr_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    post_write(address, data, strobe);
    axi_sync();
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = axi_post(1'b0, address, 32'h0, 4'h0);
    axi_sync();
    data = axi_results[ticket];
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] expected, string name, logic [31:0] mask = 32'hFFFFFFFF);
    post_expect(address, expected, name, mask);
    axi_sync();
  endtask

  task automatic source_write(int source, logic [11:0] offset, logic [31:0] data);
    post_source_write(source, offset, data);
    axi_sync();
  endtask

  // ---------------------------------------------------------------------
  // BIST length at the ports (interface, section BIST; specification, section Memory BIST)

  // the last rising edge of each clock and the clock's period, in ps, from the bench's own clocks
  longint link_edge_ps = 0;
  longint link_edge_cycle = 0;
  longint link_step_ps = 1;
  longint pix_edge_ps = 0;
  longint pix_step_ps = 1;

  // the clk_axi edge, counted in clk_link cycles, at which s_axi_bvalid last rose
  longint bresp_cycle = -1;
  bit bvalid_before = 1'b0;

  // through a variable: Verilator 5.046 takes $realtime * 1000.0 in whole ns
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && ((value < 0) != (divisor < 0))) quotient--;
    return quotient;
  endfunction

  always @(posedge clk_link) begin : link_edges
    longint now;
    now = time_ps();
    link_step_ps = now - link_edge_ps;
    link_edge_ps = now;
    link_edge_cycle = link_cycle;
  end

  always @(posedge clk_pix) begin : pix_edges
    longint now;
    now = time_ps();
    pix_step_ps = now - pix_edge_ps;
    pix_edge_ps = now;
  end

  // sampled half a clk_link cycle after the edge; every clk_axi edge is a clk_link edge
  always @(negedge clk_link) begin : bresp_monitor
    if (s_axi_bvalid === 1'b1 && !bvalid_before) bresp_cycle = clk_axi ? link_cycle : link_cycle - 1;
    bvalid_before = (s_axi_bvalid === 1'b1);
  end

  // Cycles from the clk_link edge `edge_cycle` at which bist_req changes to the edge at which the
  // BIST controller acts on the acknowledges: the request crosses two clk_pix flops, the ingest
  // unit registers its acknowledge at the next clk_pix edge, the acknowledge crosses two clk_link
  // flops, and the controller acts at the edge after. That is the third clk_link edge after the
  // third clk_pix edge after `edge_cycle`. The clocks are periodic, so a later edge is known now.
  // `clear` is 0 when a clk_pix edge meets a clk_link edge, where the order is not defined.
  function automatic int bist_handshake(longint edge_cycle, output bit clear);
    longint edge_ps;
    longint pix_after;
    longint ack_ps;
    longint link_after;
    edge_ps = link_edge_ps + (edge_cycle - link_edge_cycle) * link_step_ps;
    pix_after = floor_div(edge_ps - pix_edge_ps, pix_step_ps) + 1;
    ack_ps = pix_edge_ps + (pix_after + 2) * pix_step_ps;
    link_after = floor_div(ack_ps - link_edge_ps, link_step_ps) + 1;
    clear = ((edge_ps - pix_edge_ps) % pix_step_ps != 0) && ((ack_ps - link_edge_ps) % link_step_ps != 0);
    return int'(link_edge_cycle + link_after + 2 - edge_cycle);
  endfunction

  // the same crossing followed edge by edge as the clocks run, to check the arithmetic above
  task automatic follow_handshake(longint edge_cycle, output longint act_cycle);
    while (link_cycle < edge_cycle) @(posedge clk_link);
    repeat (3) @(posedge clk_pix);
    repeat (3) @(posedge clk_link);
    act_cycle = link_cycle;
  endtask

  // A read of BIST_STATUS whose address is accepted at the clk_axi edge `accept` (a clk_link
  // cycle), driven on the bus directly so that its timing is exact; the queue must be empty.
  // RREADY is high from the address on, so the next read can be accepted 6 cycles later.
  task automatic bist_status_at(longint accept, output logic [31:0] data);
    data = 32'hFFFFFFFF;
    if (axi_completed != axi_issued) fail("timed BIST_STATUS read with AXI accesses queued");
    while (link_cycle < accept - 2) @(posedge clk_axi);
    if (link_cycle != accept - 2) begin
      fail($sformatf("timed BIST_STATUS read for cycle %0d started too late, at cycle %0d", accept, link_cycle));
      return;
    end
    #1.0;
    s_axi_araddr = REG_BIST_STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(negedge clk_link);
    @(negedge clk_link);
    if (s_axi_arready !== 1'b1) fail($sformatf("ARREADY low for the timed BIST_STATUS read at cycle %0d", accept));
    @(posedge clk_axi);
    if (link_cycle != accept) fail($sformatf("timed BIST_STATUS read accepted at cycle %0d, planned %0d", link_cycle, accept));
    read_outstanding = 1'b1;
    #1.0;
    s_axi_arvalid = 1'b0;
    @(posedge clk_axi);
    @(negedge clk_link);
    if (s_axi_rvalid !== 1'b1) fail($sformatf("timed BIST_STATUS read at cycle %0d got no data one clk_axi cycle later", accept));
    else if (s_axi_rresp !== 2'b00) fail($sformatf("timed BIST_STATUS read: RRESP %0d", s_axi_rresp));
    data = s_axi_rdata;
    @(posedge clk_axi);
    read_outstanding = 1'b0;
    #1.0;
    s_axi_rready = 1'b0;
  endtask

  // The write of 1 to BIST_CONTROL, accepted at the clk_axi edge `accept` (a clk_link cycle) and
  // driven on the bus directly; its response rises one clk_axi cycle later. The queue must be empty.
  task automatic bist_start_at(longint accept);
    if (axi_completed != axi_issued) fail("timed BIST_CONTROL write with AXI accesses queued");
    while (link_cycle < accept - 2) @(posedge clk_axi);
    if (link_cycle != accept - 2) begin
      fail($sformatf("timed BIST_CONTROL write for cycle %0d started too late, at cycle %0d", accept, link_cycle));
      return;
    end
    #1.0;
    s_axi_awaddr = REG_BIST_CONTROL;
    s_axi_wdata = 32'h00000001;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    @(negedge clk_link);
    @(negedge clk_link);
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) fail($sformatf("AWREADY or WREADY low for the timed BIST_CONTROL write at cycle %0d", accept));
    @(posedge clk_axi);
    write_outstanding = 1'b1;
    #1.0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge clk_axi);
    @(negedge clk_link);
    if (s_axi_bvalid !== 1'b1) fail($sformatf("timed BIST_CONTROL write at cycle %0d got no response one clk_axi cycle later", accept));
    else if (s_axi_bresp !== 2'b00) fail($sformatf("timed BIST_CONTROL write: BRESP %0d", s_axi_bresp));
    @(posedge clk_axi);
    if (bresp_cycle != accept + 2) fail($sformatf("timed BIST_CONTROL write: response at cycle %0d, expected %0d", bresp_cycle, accept + 2));
    write_outstanding = 1'b0;
    #1.0;
    s_axi_bready = 1'b0;
    model_write(REG_BIST_CONTROL, 32'h00000001, 4'hF);
  endtask

  // ---------------------------------------------------------------------
  // Reset

  function automatic void reset_falls();
    reset_epoch++;
    reset_fall_cycle = link_cycle;
    model_reset();
  endfunction

  function automatic void reset_rises();
    credit_model_start(link_cycle);
  endfunction

  // rst_n low for `low_ns`, released 2 ns after a clk_axi edge
  task automatic pulse_reset(real low_ns);
    rst_n = 1'b0;
    reset_falls();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    axi_edges_after_release = 0;
    reset_rises();
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    reset_falls();
    #(200.0);
    @(posedge clk_axi);
    #2.0;
    rst_n = 1'b1;
    reset_rises();
    wait_link(8);
    // read data is 0 from reset until the first read
    if (s_axi_rdata !== 32'h0) fail($sformatf("s_axi_rdata reads 0x%08h after reset, before any read", s_axi_rdata));
  endtask

  // ---------------------------------------------------------------------
  // Expected frame contents

  function automatic logic [31:0] header_word(int source, int line, int half, bit first, bit last, logic [7:0] sequence_id, int index);
    logic [23:0] control;
    control = 24'h000000;
    if (half == 0 && first) control = control | 24'h200000;
    if (half == 1 && last) control = control | 24'h080000;
    case (index)
      0: return {8'h44, csr_d_id[source]};
      1: return {8'h00, csr_s_id[source]};
      2: return {8'h61, control};
      3: return {sequence_id, 8'h00, 16'(2 * line + half)};
      4: return {13'h0, 3'(source), 16'hFFFF};
      default: return {4'h0, 12'(line), 15'h0, 1'(half)};
    endcase
  endfunction

  function automatic logic [31:0] close_header_word(int source, logic [7:0] sequence_id, int index);
    case (index)
      0: return {8'h44, csr_d_id[source]};
      1: return {8'h00, csr_s_id[source]};
      2: return {8'h61, 24'h080000};
      3: return {sequence_id, 8'h00, 16'hFFFF};
      4: return {13'h0, 3'(source), 16'hFFFF};
      default: return {4'h0, 12'hFFF, 15'h0, 1'b1};
    endcase
  endfunction

  function automatic logic [31:0] container_word(int source, int width, int count, int index);
    case (index)
      0: return 32'(count);
      1: return {29'h0, 3'(source)};
      2: return {5'h0, 11'(width), 16'h0};
      3: return 32'h24000000;
      default: return 32'h00000000;
    endcase
  endfunction

  function automatic bit crc_matches();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < frame_words.size() - 1; index++) state = crc32_word(state, frame_words[index]);
    return crc_port_word(state) == frame_words[frame_words.size() - 1];
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard: resolve a source's lines up to a delivered one

  function automatic void lose_line(int source, int index, bit final_check);
    line_record_t record;
    record = lines[source][index];
    if (record.epoch != reset_epoch || record.container < 0) return;
    case (record.status)
      LINE_COMPLETE: begin
        if (!record.at_risk) begin
          if (final_check) fail($sformatf("source %0d line %0d (L=%0d) was never delivered", source, index, record.line));
          else fail($sformatf("source %0d line %0d (L=%0d) was skipped although a slot was free", source, index, record.line));
        end
        lost_count[source]++;
        if (record.line == record.height - 1 && walk_posted_any[source]) close_flag[source] = 1'b1;
      end
      LINE_SHORT, LINE_ABORTED, LINE_OPEN: begin
        if (record.line == record.height - 1 && walk_posted_any[source]) close_flag[source] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic void enter_container(int source, int container);
    int previous;
    previous = walk_container[source];
    if (previous >= 0 && walk_posted_any[source] && (containers[source][previous].ended_short || containers[source][previous].cut)) close_flag[source] = 1'b1;
    walk_container[source] = container;
    walk_posted_any[source] = 1'b0;
    first_pending[source] = 1'b1;
  endfunction

  function automatic void walk_to(int source, int index, output bit first, output bit close);
    line_record_t record;
    for (int position = walk_index[source]; position <= index; position++) begin
      record = lines[source][position];
      if (record.epoch != reset_epoch || record.container < 0) continue;
      if (record.container != walk_container[source]) enter_container(source, record.container);
      if (position < index) lose_line(source, position, 1'b0);
    end
    first = first_pending[source];
    close = close_flag[source];
    first_pending[source] = 1'b0;
    close_flag[source] = 1'b0;
    walk_posted_any[source] = 1'b1;
    walk_index[source] = index + 1;
  endfunction

  function automatic void resolve_remaining();
    line_record_t record;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      for (int position = walk_index[source]; position < line_count[source]; position++) begin
        record = lines[source][position];
        if (record.epoch != reset_epoch || record.container < 0) continue;
        if (record.container != walk_container[source]) enter_container(source, record.container);
        lose_line(source, position, 1'b1);
      end
      walk_index[source] = line_count[source];
    end
  endfunction

  // a deliverable line posted at least `margin` cycles before `cycle`, of a source certain to be eligible
  function automatic bit line_waiting(longint cycle, int margin, output int waiting_source, output int waiting_index);
    line_record_t record;
    waiting_source = -1;
    waiting_index = -1;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (!known_eligible(source)) continue;
      for (int position = walk_index[source]; position < line_count[source]; position++) begin
        record = lines[source][position];
        if (record.epoch != reset_epoch || record.status != LINE_COMPLETE || record.at_risk) continue;
        if (record.done_cycle + margin <= cycle) begin
          waiting_source = source;
          waiting_index = position;
          return 1'b1;
        end
        break;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit lines_pending();
    line_record_t record;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (held[source]) continue;
      for (int position = walk_index[source]; position < line_count[source]; position++) begin
        record = lines[source][position];
        if (record.epoch == reset_epoch && record.status == LINE_COMPLETE && !record.at_risk) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // Port monitor: frames word by word

  function automatic string word_name(logic [31:0] word, logic [3:0] flags);
    if (flags == K_DATA) return $sformatf("data 0x%08h", word);
    if (flags != K_ORDERED_SET) return $sformatf("0x%08h with K flags %04b", word, flags);
    case (word)
      WORD_IDLE: return "IDLE";
      WORD_SOFI3: return "SOFi3";
      WORD_SOFN3: return "SOFn3";
      WORD_EOFN: return "EOFn";
      WORD_EOFT: return "EOFt";
      default: return $sformatf("ordered set 0x%08h", word);
    endcase
  endfunction

  function automatic void compare_word(string what, int index, logic [31:0] seen, logic [31:0] expected, inout bit reported);
    if (seen !== expected && !reported) begin
      fail($sformatf("%s word %0d is 0x%08h, expected 0x%08h", what, index, seen, expected));
      reported = 1'b1;
    end
  endfunction

  function automatic void start_line_frame();
    line_record_t record;
    lines_on_port++;

    // lines posted, by estimate, within a few cycles of this pick
    near_source.delete();
    near_index.delete();
    for (int slot = 0; slot < 16 && slot < recent_next; slot++) begin
      if (recent_done[slot] + POST_ESTIMATE >= frame_sof_cycle - 9 && recent_done[slot] + POST_ESTIMATE <= frame_sof_cycle - 1) begin
        near_source.push_back(recent_source[slot]);
        near_index.push_back(recent_index[slot]);
      end
    end
    line_sof_cycle = frame_sof_cycle;
    line_sof_ns = frame_sof_ns;
    edf_source.delete();
    edf_index.delete();
    if (!edf_check || !checks_allowed()) return;
    // lines that were in the table at the pick, of sources certain to be eligible
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (!known_eligible(source)) continue;
      for (int position = walk_index[source]; position < line_count[source]; position++) begin
        record = lines[source][position];
        if (record.epoch != reset_epoch || record.status != LINE_COMPLETE || record.at_risk || !record.deadline_known) continue;
        if (record.done_cycle + POST_MARGIN <= frame_sof_cycle - 5) begin
          edf_source.push_back(source);
          edf_index.push_back(position);
        end
        break;
      end
    end
  endfunction

  function automatic void sof_seen(logic [31:0] word, longint cycle);
    frame_sof = word;
    frame_sof_cycle = cycle;
    frame_sof_ns = $realtime;
    frame_gap = idle_count;
    frame_words.delete();
    port_state = PORT_FRAME;
    if (must_sof_cycle >= 0 && cycle != must_sof_cycle) begin
      fail($sformatf("SOF %0d cycles after the last EOF, expected exactly %0d idles while a line waited", frame_gap, min_idle));
    end
    must_sof_cycle = -1;
    case (line_state)
      AWAIT_A, AWAIT_B: begin
        if (frame_gap != min_idle) fail($sformatf("%0d idles inside a line, expected exactly %0d", frame_gap, min_idle));
      end
      default: begin
        if (frame_gap < min_idle) fail($sformatf("%0d idles between lines, expected at least %0d", frame_gap, min_idle));
        start_line_frame();
      end
    endcase
  endfunction

  function automatic void close_frame(logic [31:0] eof, int source);
    bit reported;
    reported = 1'b0;
    if (line_state != AWAIT_LINE) begin
      fail($sformatf("close frame of source %0d inside a line", source));
    end
    if (frame_sof != WORD_SOFN3) fail($sformatf("close frame of source %0d starts with %s", source, word_name(frame_sof, K_ORDERED_SET)));
    if (eof != WORD_EOFT) fail($sformatf("close frame of source %0d ends with %s", source, word_name(eof, K_ORDERED_SET)));
    if (frame_words.size() != HEADER_WORDS + 1) begin
      fail($sformatf("close frame of source %0d has %0d words, expected 7", source, frame_words.size()));
    end else begin
      close_sequence = frame_words[3][31:24];
      for (int index = 0; index < HEADER_WORDS; index++) begin
        if (index == 3) compare_word("close frame header", index, {8'h00, frame_words[3][23:0]}, {8'h00, close_header_word(source, 8'h00, 3)[23:0]}, reported);
        else compare_word("close frame header", index, frame_words[index], close_header_word(source, 8'h00, index), reported);
      end
    end
    line_state = AWAIT_A;
    close_source = source;
  endfunction

  function automatic int find_line(int source, int offset);
    logic [23:0] pixel;
    int index;
    if (frame_words.size() <= offset + 1) return -1;
    pixel = frame_words[offset][31:8];
    if (int'(pixel[23:21]) != source) return -1;
    index = int'(pixel[20:0]);
    if (index >= line_count[source] || index < walk_index[source]) return -1;
    return index;
  endfunction

  function automatic void frame_a(logic [31:0] eof, int source, int line);
    int index;
    int offset;
    int half_words;
    int expected_words;
    int count;
    int cost;
    bit first;
    bit close;
    bit last;
    bit reported;
    line_record_t record;
    logic [7:0] sequence_id;
    logic [23:0] pixel;

    // identify the line from its first pixel
    offset = HEADER_WORDS + ((frame_sof == WORD_SOFI3) ? CONTAINER_HEADER_WORDS : 0);
    index = find_line(source, offset);
    if (index < 0) index = find_line(source, HEADER_WORDS + CONTAINER_HEADER_WORDS - offset + HEADER_WORDS);
    if (index < 0) begin
      pixel = (frame_words.size() > offset) ? frame_words[offset][31:8] : 24'h0;
      if (int'(pixel[23:21]) == source && int'(pixel[20:0]) < walk_index[source]) begin
        fail($sformatf("frame A of source %0d carries line %0d again or out of order (next expected from %0d)", source, pixel[20:0], walk_index[source]));
      end else begin
        fail($sformatf("frame A of source %0d L=%0d matches no line sent (first payload word 0x%08h)", source, line, frame_words.size() > offset ? frame_words[offset] : 32'h0));
      end
      line_state = AWAIT_LINE;
      return;
    end
    record = lines[source][index];
    if (record.status != LINE_COMPLETE) fail($sformatf("source %0d line %0d delivered although it was %s", source, index, record.status.name()));
    walk_to(source, index, first, close);
    last = (record.line == record.height - 1);

    // close frame before the line
    if (close && line_state != AWAIT_A) fail($sformatf("source %0d line %0d: close frame missing", source, index));
    if (!close && line_state == AWAIT_A) fail($sformatf("source %0d line %0d: close frame not expected", source, index));
    if (line_state == AWAIT_A && close_source != source) fail($sformatf("close frame of source %0d followed by a line of source %0d", close_source, source));
    if (line_state == AWAIT_A && close_sequence != 8'(containers_sent[source] - 1)) begin
      fail($sformatf("close frame of source %0d has SEQ_ID %0d, expected %0d", source, close_sequence, 8'(containers_sent[source] - 1)));
    end

    // delimiters
    if (frame_sof != (first ? WORD_SOFI3 : WORD_SOFN3)) begin
      fail($sformatf("source %0d line %0d L=%0d frame A starts with %s, expected %s", source, index, record.line, word_name(frame_sof, K_ORDERED_SET), first ? "SOFi3" : "SOFn3"));
    end
    if (eof != WORD_EOFN) fail($sformatf("source %0d line %0d frame A ends with %s", source, index, word_name(eof, K_ORDERED_SET)));

    // header, container header, payload
    count = containers_sent[source];
    if (first) begin
      sequence_id = 8'(count);
      containers_sent[source]++;
    end else begin
      sequence_id = 8'(count - 1);
    end
    half_words = line_words(record.width) / 2;
    expected_words = HEADER_WORDS + (first ? CONTAINER_HEADER_WORDS : 0) + half_words + 1;
    reported = 1'b0;
    if (frame_words.size() != expected_words) begin
      fail($sformatf("source %0d line %0d frame A has %0d words, expected %0d (W=%0d, first=%0d)", source, index, frame_words.size(), expected_words, record.width, first));
    end else begin
      for (int position = 0; position < HEADER_WORDS; position++) begin
        compare_word($sformatf("source %0d line %0d frame A header", source, index), position, frame_words[position], header_word(source, record.line, 0, first, last, sequence_id, position), reported);
      end
      offset = HEADER_WORDS;
      if (first) begin
        for (int position = 0; position < CONTAINER_HEADER_WORDS; position++) begin
          compare_word($sformatf("source %0d line %0d container header", source, index), position, frame_words[offset + position], container_word(source, record.width, count, position), reported);
        end
        offset += CONTAINER_HEADER_WORDS;
      end
      for (int position = 0; position < half_words; position++) begin
        compare_word($sformatf("source %0d line %0d frame A payload", source, index), position, frame_words[offset + position], payload_word(source, index, position), reported);
      end
    end

    // credit, deadline order and share
    cost = line_cycles(record.width, min_idle, first) + (close ? FRAME_OVERHEAD + min_idle : 0);
    credit_low[source] -= cost;
    sent_cost[source] += line_cycles(record.width, min_idle, first);
    for (int position = 0; position < edf_source.size(); position++) begin
      if (edf_source[position] == source) continue;
      if (lines[edf_source[position]][edf_index[position]].deadline + EDF_MARGIN < record.deadline) begin
        fail($sformatf("deadline order: source %0d line %0d (deadline %0d) picked while source %0d line %0d (deadline %0d) waited with credit",
                       source, index, record.deadline, edf_source[position], edf_index[position], lines[edf_source[position]][edf_index[position]].deadline));
      end
      edf_checks++;
    end
    if (rate_check && line_sof_cycle > rate_start) begin
      if (sent_cost[source] > rate_start_credit + csr_share[source] * ((line_sof_cycle - rate_start) / csr_line_time + 1)) begin
        fail($sformatf("source %0d sent %0d cycles since the commit, more than its share allows", source, sent_cost[source]));
      end
    end

    for (int position = 0; position < near_source.size(); position++) begin
      if (near_source[position] != source || near_index[position] != index) near_picks++;
    end
    lines[source][index].delivered = 1'b1;
    lines[source][index].sof_cycle = line_sof_cycle;
    for (int position = 0; position < edf_source.size(); position++) begin
      if (edf_source[position] != source) lines[source][index].rivals++;
    end
    line_state = AWAIT_B;
    line_source = source;
    line_index = index;
    line_first = first;
    line_last = last;
    line_sequence = sequence_id;
    a_sof_cycle = frame_sof_cycle;
  endfunction

  function automatic void frame_b(logic [31:0] eof, int source, int line, longint cycle);
    int half_words;
    int expected_words;
    int length;
    bit reported;
    line_record_t record;
    if (line_state != AWAIT_B) begin
      fail($sformatf("frame B of source %0d L=%0d without its frame A", source, line));
      line_state = AWAIT_LINE;
      return;
    end
    if (source != line_source) begin
      fail($sformatf("line split: frame B of source %0d after frame A of source %0d", source, line_source));
      line_state = AWAIT_LINE;
      return;
    end
    record = lines[source][line_index];
    if (frame_sof != WORD_SOFN3) fail($sformatf("source %0d line %0d frame B starts with %s", source, line_index, word_name(frame_sof, K_ORDERED_SET)));
    if (eof != (line_last ? WORD_EOFT : WORD_EOFN)) begin
      fail($sformatf("source %0d line %0d L=%0d frame B ends with %s, expected %s", source, line_index, record.line, word_name(eof, K_ORDERED_SET), line_last ? "EOFt" : "EOFn"));
    end
    half_words = line_words(record.width) / 2;
    expected_words = HEADER_WORDS + half_words + 1;
    reported = 1'b0;
    if (frame_words.size() != expected_words) begin
      fail($sformatf("source %0d line %0d frame B has %0d words, expected %0d", source, line_index, frame_words.size(), expected_words));
    end else begin
      for (int position = 0; position < HEADER_WORDS; position++) begin
        compare_word($sformatf("source %0d line %0d frame B header", source, line_index), position, frame_words[position], header_word(source, record.line, 1, line_first, line_last, line_sequence, position), reported);
      end
      for (int position = 0; position < half_words; position++) begin
        compare_word($sformatf("source %0d line %0d frame B payload", source, line_index), position, frame_words[HEADER_WORDS + position], payload_word(source, line_index, half_words + position), reported);
      end
    end

    // line length at the port
    length = int'(cycle - a_sof_cycle) + 1 + min_idle;
    if (length != line_cycles(record.width, min_idle, line_first)) begin
      fail($sformatf("source %0d line %0d took %0d link cycles, expected %0d", source, line_index, length, line_cycles(record.width, min_idle, line_first)));
    end
    if (record.width == 1280 && length > max_line_cycles) max_line_cycles = length;
    window_sof_ns.push_back(line_sof_ns);
    window_end_ns.push_back($realtime + min_idle * link_period_ns);
    window_cycles.push_back(int'(cycle - line_sof_cycle) + 1 + min_idle);

    lines[source][line_index].release_cycle = cycle;
    delivered_count[source]++;
    delivered_total++;
    b_eof_count++;
    line_state = AWAIT_LINE;
  endfunction

  function automatic void eof_seen(logic [31:0] eof, longint cycle);
    logic [31:0] word4;
    logic [31:0] word5;
    int source;
    int line;
    int half;
    port_state = PORT_IDLE;
    idle_count = 0;
    last_eof_cycle = cycle;
    frames_checked++;
    if (verbose) note($sformatf("frame of %0d words, %s ... %s, after %0d idles", frame_words.size(), word_name(frame_sof, K_ORDERED_SET), word_name(eof, K_ORDERED_SET), frame_gap));
    if (frame_words.size() < HEADER_WORDS + 1) begin
      fail($sformatf("frame of %0d words", frame_words.size()));
      line_state = AWAIT_LINE;
      after_line_end = 1'b1;
      return;
    end
    if (!crc_matches()) fail($sformatf("CRC word 0x%08h does not match the frame's %0d words", frame_words[frame_words.size() - 1], frame_words.size() - 1));
    word4 = frame_words[4];
    word5 = frame_words[5];
    source = int'(word4[18:16]);
    line = int'(word5[27:16]);
    half = int'(word5[0]);
    if (word4[31:19] != 13'h0 || word4[15:0] != 16'hFFFF || source >= NUM_SOURCES) begin
      fail($sformatf("header word 4 is 0x%08h", word4));
      line_state = AWAIT_LINE;
      after_line_end = 1'b1;
      return;
    end
    if (line == CLOSE_LINE) begin
      close_frame(eof, source);
      after_line_end = 1'b0;
    end else if (half == 0) begin
      frame_a(eof, source, line);
      after_line_end = 1'b0;
    end else begin
      frame_b(eof, source, line, cycle);
      after_line_end = 1'b1;
    end
  endfunction

  function automatic void port_word(logic [31:0] word, logic [3:0] flags, longint cycle);
    bit is_idle;
    bit is_sof;
    bit is_eof;
    int waiting_source;
    int waiting_index;
    is_idle = (flags == K_ORDERED_SET) && (word == WORD_IDLE);
    is_sof = (flags == K_ORDERED_SET) && (word == WORD_SOFI3 || word == WORD_SOFN3);
    is_eof = (flags == K_ORDERED_SET) && (word == WORD_EOFN || word == WORD_EOFT);
    if (flags != K_DATA && !is_idle && !is_sof && !is_eof) begin
      fail($sformatf("illegal port word %s", word_name(word, flags)));
      port_state = PORT_IDLE;
      line_state = AWAIT_LINE;
      idle_count = 0;
      return;
    end
    if (must_sof_cycle >= 0 && cycle == must_sof_cycle && !is_sof) begin
      fail($sformatf("a line waited with credit but no SOF came after exactly %0d idles", min_idle));
      must_sof_cycle = -1;
    end
    if (port_state == PORT_IDLE) begin
      if (is_idle) begin
        idle_count++;
        if (line_state != AWAIT_LINE && idle_count > min_idle) begin
          fail($sformatf("frame %s of source %0d did not follow after %0d idles", line_state == AWAIT_A ? "A" : "B", line_state == AWAIT_A ? close_source : line_source, min_idle));
          line_state = AWAIT_LINE;
        end
        // grant point: MIN_IDLE - 4 idles after a line's end
        if (line_state == AWAIT_LINE && after_line_end && idle_count == min_idle - 4 && checks_allowed()) begin
          if (line_waiting(cycle, POST_MARGIN, waiting_source, waiting_index)) begin
            must_sof_cycle = last_eof_cycle + min_idle + 1;
            exact_checks++;
          end
        end
        // an idle link with a line waiting
        if (line_state == AWAIT_LINE && idle_count >= min_idle && checks_allowed() && line_waiting(cycle, IDLE_LATENCY, waiting_source, waiting_index)) begin
          idle_wait++;
          if (idle_wait == IDLE_PATIENCE) fail($sformatf("link idle while source %0d line %0d waits with credit", waiting_source, waiting_index));
        end else begin
          idle_wait = 0;
        end
      end else if (is_sof) begin
        idle_wait = 0;
        sof_seen(word, cycle);
      end else begin
        fail($sformatf("%s between frames", word_name(word, flags)));
      end
    end else begin
      if (flags == K_DATA) begin
        frame_words.push_back(word);
        if (frame_words.size() > 600) begin
          fail("frame longer than 600 words");
          port_state = PORT_IDLE;
          line_state = AWAIT_LINE;
          idle_count = 0;
        end
      end else if (is_eof) begin
        eof_seen(word, cycle);
      end else begin
        fail($sformatf("%s inside a frame of %0d words", word_name(word, flags), frame_words.size()));
        port_state = PORT_IDLE;
        line_state = AWAIT_LINE;
        idle_count = is_idle ? 1 : 0;
      end
    end
  endfunction

  always @(posedge clk_link) begin : port_monitor
    logic [31:0] word;
    logic [3:0] flags;
    word = pcs_txd;
    flags = pcs_txk;
    if (!judging && !rst_n && link_cycle >= 3) judging = 1'b1;
    if (judging) begin
      if (!test_mode && scan_out !== 8'h00) fail($sformatf("scan_out is %02h outside test_mode", scan_out));
      if (!rst_n) begin
        if (link_cycle >= reset_fall_cycle + 2 && (word !== WORD_IDLE || flags !== K_ORDERED_SET)) begin
          fail($sformatf("port sends %s during reset", word_name(word, flags)));
        end
      end else begin
        advance_credit(link_cycle - 5);
        if ($isunknown({word, flags})) fail("unknown value on pcs_txd or pcs_txk");
        else port_word(word, flags, link_cycle);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Test steps

  task automatic check_id();
    csr_expect(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic set_identifiers();
    for (int source = 0; source < NUM_SOURCES; source++) begin
      post_source_write(source, SRC_D_ID, 32'h00010203 + 32'h00111111 * source);
      post_source_write(source, SRC_S_ID, 32'h00F0E0D0 - 32'h00010101 * source);
    end
    axi_sync();
  endtask

  function automatic void post_configure(int source, int width, int height, int line_period);
    post_source_write(source, SRC_ACTIVE_WIDTH, width);
    post_source_write(source, SRC_ACTIVE_HEIGHT, height);
    post_source_write(source, SRC_LINE_PERIOD, line_period);
    post_source_write(source, SRC_CONTROL, 1);
  endfunction

  task automatic configure_source(int source, int width, int height, int line_period);
    post_configure(source, width, height, line_period);
    axi_sync();
  endtask

  task automatic commit_shares(int line_time, int share0, int share1, int share2, int share3, int share4);
    post_write(REG_LINE_TIME_NEXT, line_time);
    post_source_write(0, SRC_SHARE_NEXT, share0);
    post_source_write(1, SRC_SHARE_NEXT, share1);
    post_source_write(2, SRC_SHARE_NEXT, share2);
    post_source_write(3, SRC_SHARE_NEXT, share3);
    post_source_write(4, SRC_SHARE_NEXT, share4);
    post_write(REG_COMMIT, 1);
    axi_sync();
  endtask

  task automatic settle();
    #(CONFIG_SETTLE_NS + 100.0);
  endtask

  task automatic set_link(bit enable);
    csr_write(REG_CONTROL, enable);
  endtask

  function automatic int signed_credit(logic [31:0] data);
    return int'({{14{data[17]}}, data[17:0]});
  endfunction

  // poll a source's credit until the first refill has happened
  task automatic wait_first_refill(int source);
    logic [31:0] data;
    longint start;
    start = link_cycle;
    do begin
      wait_link(64);
      csr_read(source_register(source, SRC_CREDIT), data);
      if (link_cycle - start > 3 * csr_line_time + 1000) begin
        fail($sformatf("source %0d credit still 0 after %0d cycles", source, link_cycle - start));
        break;
      end
    end while (signed_credit(data) == 0);
  endtask

  task automatic wait_delivered(int source, int count, int timeout_cycles);
    longint start;
    start = link_cycle;
    while (delivered_count[source] < count) begin
      @(posedge clk_link);
      if (link_cycle - start > timeout_cycles) begin
        fail($sformatf("source %0d delivered %0d lines, expected %0d within %0d cycles", source, delivered_count[source], count, timeout_cycles));
        break;
      end
    end
  endtask

  // table entries of the lines that sources without credit hold
  function automatic int held_entries();
    int entries;
    entries = 0;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (!held[source]) continue;
      for (int position = walk_index[source]; position < line_count[source]; position++) begin
        if (lines[source][position].epoch == reset_epoch && lines[source][position].status == LINE_COMPLETE) entries += 2;
      end
    end
    return entries;
  endfunction

  // every deliverable line sent, the port idle and the table empty but for held lines
  task automatic drain(int timeout_cycles);
    longint start;
    logic [31:0] data;
    int entries;
    start = link_cycle;
    while (lines_pending() || port_state != PORT_IDLE || line_state != AWAIT_LINE) begin
      @(posedge clk_link);
      if (link_cycle - start > timeout_cycles) begin
        fail($sformatf("lines still pending after %0d cycles", timeout_cycles));
        break;
      end
    end
    wait_link(300);
    entries = held_entries();
    do begin
      csr_read(REG_TABLE_STATUS, data);
      if (int'(data[5:0]) == entries) break;
      wait_link(200);
    end while (link_cycle - start < timeout_cycles + 30000);
    if (int'(data[5:0]) != entries) fail($sformatf("TABLE_STATUS shows %0d entries after the drain, expected %0d", data[5:0], entries));
  endtask

  task automatic check_counters(int source, int dropped_expected = -1);
    int posted;
    wait_link(300);
    posted = 0;
    for (int position = 0; position < line_count[source]; position++) begin
      if (lines[source][position].epoch == reset_epoch && lines[source][position].status == LINE_COMPLETE) posted++;
    end
    posted -= lost_count[source];
    post_expect(source_register(source, SRC_LINES_POSTED), 32'(posted), $sformatf("LINES_POSTED[%0d]", source), 32'h0000FFFF);
    post_expect(source_register(source, SRC_LINES_DROPPED), 32'(lost_count[source]), $sformatf("LINES_DROPPED[%0d]", source), 32'h0000FFFF);
    post_expect(source_register(source, SRC_LINES_MALFORMED), 32'(expected_malformed[source]), $sformatf("LINES_MALFORMED[%0d]", source), 32'h0000FFFF);
    post_expect(source_register(source, SRC_FRAMING_ERRORS), 32'(expected_framing[source]), $sformatf("FRAMING_ERRORS[%0d]", source), 32'h0000FFFF);
    axi_sync();
    if (dropped_expected >= 0 && lost_count[source] != dropped_expected) begin
      fail($sformatf("source %0d lost %0d lines, expected %0d", source, lost_count[source], dropped_expected));
    end
  endtask

  task automatic finish_run();
    resolve_remaining();
    if (line_state != AWAIT_LINE) fail("run ended inside a line");
    note($sformatf("%0d frames checked, %0d lines delivered (%0d %0d %0d %0d %0d), %0d exact-idle checks, %0d deadline-order checks, %0d other posts within 4 cycles of a pick",
                   frames_checked, delivered_total, delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3], delivered_count[4],
                   exact_checks, edf_checks, near_picks));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // sustained workload: five 1,280-pixel sources at 600 Mbit/s each
  task automatic sustained_stream(int source, int periods);
    if (source > 0) queue_pause(source, 680 * source);
    for (int line = 0; line <= periods; line++) queue_line(source, 1280, line == 0, 3802);
    wait_source(source);
  endtask

  task automatic test_sustained();
    int periods;
    int first;
    longint busy;
    real from_ns;
    real to_ns;
    if (!$value$plusargs("periods=%d", periods)) periods = 3;
    watchdog_ns = (periods + 3) * 5440.0 * link_period_ns + 100000.0;
    power_on_reset();
    check_id();
    set_identifiers();
    for (int source = 0; source < NUM_SOURCES; source++) source_write(source, SRC_CONTROL, 1);
    set_link(1'b1);
    settle();
    note($sformatf("five sources, %0d lines of 1,280 pixels each, one every 3,802 pixel clocks", periods + 1));
    fork
      sustained_stream(0, periods);
      sustained_stream(1, periods);
      sustained_stream(2, periods);
      sustained_stream(3, periods);
      sustained_stream(4, periods);
    join
    drain(30000);
    for (int source = 0; source < NUM_SOURCES; source++) check_counters(source, 0);
    if (exact_checks == 0) fail("no line waited at a line end, so the back-to-back case was not reached");

    // measured window: from the second burst to the last line's end
    first = window_sof_ns.size() > NUM_SOURCES ? NUM_SOURCES : 0;
    if (window_sof_ns.size() > 0) begin
      from_ns = window_sof_ns[first];
      to_ns = window_end_ns[window_end_ns.size() - 1];
      busy = 0;
      for (int index = first; index < window_cycles.size(); index++) busy += window_cycles[index];
      note($sformatf("window %0.0f to %0.0f ns: lines occupy %0.1f%% of the link", from_ns, to_ns, 100.0 * busy * link_period_ns / (to_ns - from_ns)));
      if (busy * link_period_ns < 0.9 * (to_ns - from_ns)) fail("the sustained workload fills less than 90% of the link in the window");
      $display("FIGURE power_from_ns %0.0f", from_ns);
      $display("FIGURE power_to_ns %0.0f", to_ns);
    end
    $display("FIGURE line_cycles %0d", max_line_cycles);
  endtask

  // grant to SOF at MIN_IDLE 12 and 6, with mixed line periods
  task automatic mixed_stream(int source, int periods, bit with_sof);
    case (source)
      0: for (int line = 0; line < periods; line++) queue_line(0, 1280, with_sof && line == 0, 3802);
      1: for (int line = 0; line < 2 * periods; line++) queue_line(1, 1280, with_sof && line == 0, 1901);
      default: begin
        queue_pause(source, 400 * (source - 1));
        for (int line = 0; line < 2 * periods; line++) queue_line(source, 320, with_sof && line == 0, 2000);
      end
    endcase
    wait_source(source);
  endtask

  task automatic mixed_phase(int periods, bit with_sof);
    fork
      mixed_stream(0, periods, with_sof);
      mixed_stream(1, periods, with_sof);
      mixed_stream(2, periods, with_sof);
      mixed_stream(3, periods, with_sof);
      mixed_stream(4, periods, with_sof);
    join
    drain(30000);
  endtask

  task automatic test_min_idle_12();
    int checks;
    watchdog_ns = 900000.0;
    power_on_reset();
    check_id();
    set_identifiers();
    csr_write(REG_MIN_IDLE, 12);
    csr_expect(REG_MIN_IDLE, 12, "MIN_IDLE");
    commit_shares(5440, 1300, 2300, 613, 613, 614);
    configure_source(0, 1280, 720, 5440);
    configure_source(1, 1280, 720, 2720);
    for (int source = 2; source < NUM_SOURCES; source++) configure_source(source, 320, 720, 2862);
    set_link(1'b1);
    settle();
    note("MIN_IDLE 12: 1,280-pixel lines every 5,440 and 2,720 link cycles, 320-pixel lines every 2,862");
    mixed_phase(2, 1'b1);
    checks = exact_checks;
    if (checks == 0) fail("MIN_IDLE 12: no line waited at a line end");
    csr_write(REG_MIN_IDLE, 6);
    csr_expect(REG_MIN_IDLE, 6, "MIN_IDLE");
    note("MIN_IDLE 6: the same traffic");
    mixed_phase(2, 1'b0);
    if (exact_checks == checks) fail("MIN_IDLE 6: no line waited at a line end");
    for (int source = 0; source < NUM_SOURCES; source++) check_counters(source, 0);
  endtask

  // every bit and byte of a plain read-write field, then its value restored
  function automatic void post_field_patterns(logic [11:0] address, int bits, logic [31:0] restore, string name);
    logic [31:0] field;
    logic [31:0] value;
    logic [31:0] patterns [4];
    field = (32'h1 << bits) - 32'h1;
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    foreach (patterns[index]) begin
      post_write(address, patterns[index]);
      post_expect(address, patterns[index] & field, $sformatf("%s after 0x%08h", name, patterns[index]));
    end
    value = 32'h0;
    post_write(address, value);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      value = value | (32'hFF << (8 * byte_index));
      post_write(address, 32'hFFFFFFFF, 4'(1 << byte_index));
      post_expect(address, value & field, $sformatf("%s after writing byte %0d alone", name, byte_index));
    end
    post_write(address, restore);
  endfunction

  // single set bits and patterns in the saturated fields
  function automatic void post_saturated_patterns(int source);
    logic [31:0] value;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      value = 32'h1 << bit_index;
      post_source_write(source, SRC_ACTIVE_HEIGHT, value);
      post_expect(source_register(source, SRC_ACTIVE_HEIGHT), saturate_height(value), $sformatf("ACTIVE_HEIGHT[%0d] after %0d", source, value));
    end
    post_source_write(source, SRC_ACTIVE_HEIGHT, 32'hFFFFFAAA);
    post_expect(source_register(source, SRC_ACTIVE_HEIGHT), 32'hAAA, $sformatf("ACTIVE_HEIGHT[%0d] after 0xFFFFFAAA", source));
    post_source_write(source, SRC_ACTIVE_HEIGHT, 32'h555);
    post_expect(source_register(source, SRC_ACTIVE_HEIGHT), 32'h555, $sformatf("ACTIVE_HEIGHT[%0d] after 0x555", source));
    post_source_write(source, SRC_ACTIVE_HEIGHT, RESET_HEIGHT);
    for (int bit_index = 3; bit_index < 11; bit_index++) begin
      value = 32'h1 << bit_index;
      post_source_write(source, SRC_ACTIVE_WIDTH, value);
      post_expect(source_register(source, SRC_ACTIVE_WIDTH), saturate_width(value), $sformatf("ACTIVE_WIDTH[%0d] after %0d", source, value));
    end
    post_source_write(source, SRC_ACTIVE_WIDTH, 32'h2A8);
    post_expect(source_register(source, SRC_ACTIVE_WIDTH), 32'h2A8, $sformatf("ACTIVE_WIDTH[%0d] after 680", source));
    post_source_write(source, SRC_ACTIVE_WIDTH, RESET_WIDTH);
  endfunction

  task automatic register_patterns();
    note("every bit and byte of the read-write registers");
    post_field_patterns(REG_LINE_TIME_NEXT, 16, RESET_LINE_TIME, "LINE_TIME_NEXT");
    for (int value = 0; value < 16; value++) begin
      post_write(REG_MIN_IDLE, value);
      post_expect(REG_MIN_IDLE, saturate_min_idle(value), $sformatf("MIN_IDLE after %0d", value));
    end
    post_write(REG_MIN_IDLE, RESET_MIN_IDLE);
    for (int source = 0; source < NUM_SOURCES; source++) begin
      post_field_patterns(source_register(source, SRC_LINE_PERIOD), 16, RESET_LINE_PERIOD, $sformatf("LINE_PERIOD[%0d]", source));
      post_field_patterns(source_register(source, SRC_SHARE_NEXT), 16, RESET_SHARE, $sformatf("SHARE_NEXT[%0d]", source));
      post_field_patterns(source_register(source, SRC_D_ID), 24, 0, $sformatf("D_ID[%0d]", source));
      post_field_patterns(source_register(source, SRC_S_ID), 24, 0, $sformatf("S_ID[%0d]", source));
      post_saturated_patterns(source);
      axi_sync();
    end
  endtask

  // register behaviour at the AXI port
  task automatic register_checks();
    note("register reset values, rounding, strobes and unmapped addresses");
    check_id();
    post_expect(REG_CONTROL, 0, "CONTROL");
    post_expect(REG_MIN_IDLE, 6, "MIN_IDLE");
    // the first refill after release makes every source eligible at width 1,280
    post_expect(REG_STATUS, 32'h000001F0, "STATUS");
    post_expect(REG_LINE_TIME_NEXT, 5440, "LINE_TIME_NEXT");
    post_expect(REG_COMMIT, 5440, "COMMIT", 32'h0000FFFF);
    post_expect(REG_BIST_CONTROL, 0, "BIST_CONTROL");
    post_expect(REG_BIST_STATUS, 0, "BIST_STATUS");
    post_expect(REG_BIST_FAIL_MAP, 0, "BIST_FAIL_MAP");
    post_expect(REG_BIST_FAIL_ADDR, 0, "BIST_FAIL_ADDR");
    post_expect(REG_TABLE_STATUS, 0, "TABLE_STATUS");
    post_expect(REG_LATE_COUNT, 0, "LATE_COUNT");
    for (int source = 0; source < NUM_SOURCES; source++) begin
      post_expect(source_register(source, SRC_CONTROL), 0, "SRC_CONTROL");
      post_expect(source_register(source, SRC_ACTIVE_WIDTH), 1280, "ACTIVE_WIDTH");
      post_expect(source_register(source, SRC_ACTIVE_HEIGHT), 720, "ACTIVE_HEIGHT");
      post_expect(source_register(source, SRC_LINE_PERIOD), 5440, "LINE_PERIOD");
      post_expect(source_register(source, SRC_SHARE_NEXT), 1088, "SHARE_NEXT");
      post_expect(source_register(source, SRC_D_ID), 0, "D_ID");
      post_expect(source_register(source, SRC_S_ID), 0, "S_ID");
      post_expect(source_register(source, SRC_SHARE), 1088, "SHARE");
      post_expect(source_register(source, SRC_LINES_POSTED), 0, "LINES_POSTED");
      post_expect(source_register(source, SRC_CREDIT), RESET_SHARE, "CREDIT after the first refill");
      post_expect(source_register(source, 12'h34), 0, "source offset 0x34");
    end

    // rounding and saturation
    post_source_write(0, SRC_ACTIVE_WIDTH, 1283);
    post_expect(source_register(0, SRC_ACTIVE_WIDTH), 1280, "ACTIVE_WIDTH after 1283");
    post_source_write(0, SRC_ACTIVE_WIDTH, 5);
    post_expect(source_register(0, SRC_ACTIVE_WIDTH), 8, "ACTIVE_WIDTH after 5");
    post_source_write(0, SRC_ACTIVE_WIDTH, 1001);
    post_expect(source_register(0, SRC_ACTIVE_WIDTH), 1000, "ACTIVE_WIDTH after 1001");
    post_source_write(0, SRC_ACTIVE_WIDTH, 2047);
    post_expect(source_register(0, SRC_ACTIVE_WIDTH), 1280, "ACTIVE_WIDTH after 2047");
    post_source_write(0, SRC_ACTIVE_HEIGHT, 0);
    post_expect(source_register(0, SRC_ACTIVE_HEIGHT), 1, "ACTIVE_HEIGHT after 0");
    post_source_write(0, SRC_ACTIVE_HEIGHT, 720);
    post_write(REG_MIN_IDLE, 3);
    post_expect(REG_MIN_IDLE, 6, "MIN_IDLE after 3");
    post_write(REG_MIN_IDLE, 15);
    post_expect(REG_MIN_IDLE, 12, "MIN_IDLE after 15");
    post_write(REG_MIN_IDLE, 9);
    post_expect(REG_MIN_IDLE, 9, "MIN_IDLE after 9");
    post_write(REG_MIN_IDLE, 6);

    // byte strobes, unmapped and read-only addresses
    post_source_write(1, SRC_D_ID, 32'h00123456);
    post_write(source_register(1, SRC_D_ID), 32'hFFFFABFF, 4'b0010);
    post_expect(source_register(1, SRC_D_ID), 32'h0012AB56, "D_ID after a one-byte write");
    post_expect(12'h3F0, 0, "unmapped 0x3F0");
    post_write(12'h3F0, 32'hFFFFFFFF);
    post_expect(12'h3F0, 0, "unmapped 0x3F0 after a write");
    post_write(REG_ID, 0);
    check_id();
    post_write(source_register(2, SRC_SHARE), 5);
    post_expect(source_register(2, SRC_SHARE), 1088, "SHARE after a write");

    // refused commit and write-one-to-clear
    post_source_write(0, SRC_SHARE_NEXT, 6000);
    post_write(REG_COMMIT, 1);
    post_expect(REG_STATUS, 1, "STATUS after a refused commit", 32'h00000001);
    post_expect(source_register(0, SRC_SHARE), 1088, "SHARE after a refused commit");
    post_write(REG_STATUS, 0);
    post_expect(REG_STATUS, 1, "STATUS after writing 0", 32'h00000001);
    post_write(REG_STATUS, 1);
    post_expect(REG_STATUS, 0, "STATUS after writing 1", 32'h00000001);
    post_source_write(0, SRC_SHARE_NEXT, 1088);

    // write address and data in either order, slow response
    axi_sync();
    axi_write_order = 1;
    post_source_write(3, SRC_LINE_PERIOD, 1234);
    post_expect(source_register(3, SRC_LINE_PERIOD), 1234, "LINE_PERIOD, address first");
    axi_sync();
    axi_write_order = 2;
    post_source_write(3, SRC_LINE_PERIOD, 4321);
    axi_sync();
    axi_response_delay = 3;
    post_expect(source_register(3, SRC_LINE_PERIOD), 4321, "LINE_PERIOD, data first");
    axi_sync();
    axi_write_order = 0;
    post_source_write(3, SRC_LINE_PERIOD, 5440);
    axi_sync();
    axi_response_delay = 0;
    axi_sync();
    register_patterns();
  endtask

  // posts and picks in adjacent cycles: short lines beside 1,280-pixel lines
  task automatic short_stream(int source, int count, int height, int width, int period, int blanking);
    for (int container = 0; container < count; container++) begin
      for (int line = 0; line < height; line++) begin
        case (source)
          3: queue_line(source, width, line == 0, period, 5);
          4: queue_line(source, (line % 4 == 3) ? width + 5 : width, line == 0, period);
          default: queue_line(source, width, line == 0, period);
        endcase
      end
      queue_pause(source, blanking);
    end
    wait_source(source);
  endtask

  task automatic mixed_periods_stream(int source);
    case (source)
      0: begin
        for (int line = 0; line < 6; line++) queue_line(0, 1280, line == 0, 3802);
        wait_source(0);
      end
      1: begin
        for (int line = 0; line < 12; line++) queue_line(1, 1280, line == 0, 1901);
        wait_source(1);
      end
      2: short_stream(2, 14, 5, 8, 297, 61);
      3: short_stream(3, 12, 6, 16, 301, 70);
      default: short_stream(4, 10, 7, 24, 307, 80);
    endcase
  endtask

  task automatic test_mixed_periods();
    watchdog_ns = 900000.0;
    power_on_reset();
    register_checks();
    set_identifiers();
    commit_shares(5440, 1150, 2150, 700, 700, 740);
    configure_source(0, 1280, 720, 5440);
    configure_source(1, 1280, 720, 2720);
    configure_source(2, 8, 5, 430);
    configure_source(3, 16, 6, 430);
    configure_source(4, 24, 7, 430);
    set_link(1'b1);
    settle();
    wait_first_refill(0);
    note("1,280-pixel lines every 5,440 and 2,720 cycles beside 8-, 16- and 24-pixel lines");
    fork
      mixed_periods_stream(0);
      mixed_periods_stream(1);
      mixed_periods_stream(2);
      mixed_periods_stream(3);
      mixed_periods_stream(4);
    join
    drain(30000);
    for (int source = 0; source < NUM_SOURCES; source++) check_counters(source);
  endtask

  // a container starts with credit between 495 and 1,012
  task automatic test_credit_edge();
    logic [31:0] table_status;
    logic [31:0] credit;
    int seen;
    int sent;
    longint last_low;
    longint start;
    watchdog_ns = 600000.0;
    power_on_reset();
    csr_expect(source_register(0, SRC_CREDIT), RESET_SHARE, "CREDIT[0] after the first refill");
    check_id();
    set_identifiers();
    commit_shares(5440, 700, 1185, 1185, 1185, 1185);
    csr_expect(REG_COMMIT, 5440, "COMMIT", 32'h0000FFFF);
    csr_expect(source_register(0, SRC_SHARE), 700, "SHARE[0]");
    csr_expect(source_register(0, SRC_CREDIT), RESET_SHARE, "CREDIT[0] after a commit, which changes no credit");
    configure_source(0, 1280, 1, 5440);
    set_link(1'b1);
    settle();

    // bring the credit into the window, spending it with a line where it is above
    sent = 0;
    start = link_cycle;
    do begin
      wait_link(64);
      csr_read(source_register(0, SRC_CREDIT), credit);
      if (signed_credit(credit) >= 1012) begin
        send_line(0, 1280, 1'b1, 1400);
        sent++;
        wait_delivered(0, sent, 3000);
      end
    end while (!(signed_credit(credit) >= 495 && signed_credit(credit) < 1012) && link_cycle - start < 20000);
    note($sformatf("credit %0d: a container's first line waits against its cost of 1,012", signed_credit(credit)));
    send_line(0, 1280, 1'b1, 1400);
    wait_link(POST_MARGIN);
    seen = 0;
    last_low = 0;
    start = link_cycle;
    while (delivered_count[0] == sent && link_cycle - start < 20000) begin
      csr_read(REG_TABLE_STATUS, table_status);
      csr_read(source_register(0, SRC_CREDIT), credit);
      if (table_status[5:0] == 2 && signed_credit(credit) >= 495 && signed_credit(credit) < 1012) begin
        seen++;
        last_low = link_cycle;
        if (lines_on_port != sent) fail("the line left while its credit was below its cost");
      end
      wait_link(100);
    end
    if (seen == 0) fail("credit between 495 and 1,011 with the line queued was never seen");
    else if (lines[0][line_count[0] - 1].sof_cycle < last_low - 20) fail("the line left before its credit covered its cost");
    note($sformatf("the line waited through %0d reads of credit in the window and left after the next refill", seen));
    drain(20000);
    check_counters(0, 0);
  endtask

  // shares of 1.2, 1.2, 0.2, 0.2 and 0.2 Gbit/s, and a refused commit
  task automatic uneven_stream(int source);
    if (source < 2) begin
      for (int container = 0; container < 7; container++) queue_container(source, 4, 320, 700, 0);
    end else begin
      if (source > 2) queue_pause(source, 900 * (source - 2));
      for (int container = 0; container < 2; container++) queue_container(source, 3, 320, 3000, 0);
    end
    wait_source(source);
  endtask

  task automatic refused_commit(int source, int share, int kept);
    source_write(source, SRC_SHARE_NEXT, share);
    csr_write(REG_COMMIT, 1);
    csr_expect(REG_STATUS, 32'(commit_refused), "COMMIT_REFUSED after a commit over LINE_TIME", 32'h00000001);
    csr_expect(source_register(source, SRC_SHARE), kept, "SHARE after a refused commit");
    csr_expect(REG_COMMIT, csr_line_time, "LINE_TIME after a refused commit", 32'h0000FFFF);
    source_write(source, SRC_SHARE_NEXT, kept);
  endtask

  task automatic test_uneven_shares();
    watchdog_ns = 600000.0;
    power_on_reset();
    check_id();
    set_identifiers();
    commit_shares(1000, 400, 400, 66, 66, 66);
    for (int source = 0; source < 2; source++) configure_source(source, 320, 4, 1000);
    for (int source = 2; source < NUM_SOURCES; source++) configure_source(source, 320, 3, 1000);
    set_link(1'b1);
    settle();
    wait_first_refill(0);
    rate_check = 1'b1;
    rate_start = link_cycle;
    rate_start_credit = 1100;
    for (int source = 0; source < NUM_SOURCES; source++) sent_cost[source] = 0;
    note("LINE_TIME 1,000 with shares 400, 400, 66, 66, 66 and 320-pixel lines");
    fork
      uneven_stream(0);
      uneven_stream(1);
      uneven_stream(2);
      uneven_stream(3);
      uneven_stream(4);
      begin
        wait_link(12000);
        note("a commit over LINE_TIME is refused while video runs");
        refused_commit(0, 900, 400);
        csr_write(REG_STATUS, 1);
        csr_expect(REG_STATUS, 0, "COMMIT_REFUSED after clearing", 32'h00000001);
      end
    join
    drain(30000);
    for (int source = 0; source < NUM_SOURCES; source++) check_counters(source, 0);
  endtask

  // width and line period change with lines queued
  task automatic test_config_change();
    watchdog_ns = 500000.0;
    power_on_reset();
    check_id();
    set_identifiers();
    commit_shares(5440, 3000, 2440, 0, 0, 0);
    configure_source(0, 1280, 2, 20000);
    configure_source(1, 640, 2, 10000);
    settle();
    note("two 1,280-pixel lines queued with the link disabled, then width 640 and LINE_PERIOD 5,000");
    send_line(0, 1280, 1'b1, 1400);
    send_line(0, 1280, 1'b0, 1400);
    send_line(1, 640, 1'b1, 800);
    source_write(0, SRC_ACTIVE_WIDTH, 640);
    source_write(0, SRC_LINE_PERIOD, 5000);
    settle();
    send_line(0, 640, 1'b1, 800);
    send_line(0, 640, 1'b0, 800);
    send_line(1, 640, 1'b0, 800);
    wait_link(100);
    set_link(1'b1);
    wait_delivered(0, 3, 30000);
    drain(20000);
    note("the next container closes the one that lost its last line");
    send_line(0, 640, 1'b1, 800);
    send_line(0, 640, 1'b0, 800);
    drain(20000);
    check_counters(0, 1);
    check_counters(1, 0);
    table_fill();
  endtask

  // fourteen lines fill the table; a fifteenth waits for space and is stamped when it is posted
  task automatic table_fill();
    int order [13];
    int index_13;
    int index_14;
    int index_15;
    int period;
    longint middle;
    order = '{0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0, 1, 2};
    set_link(1'b0);
    commit_shares(5440, 1088, 1088, 1088, 1088, 1088);
    for (int source = 0; source < NUM_SOURCES; source++) configure_source(source, 64, 3, 20000);
    settle();
    note("fourteen lines queued with the link disabled fill the table; source 4's third line waits");
    foreach (order[position]) send_line(order[position], 64, position < NUM_SOURCES, 100);
    index_13 = line_count[2] - 1;
    wait_link(2000);
    send_line(3, 64, 1'b0, 100);
    index_14 = line_count[3] - 1;
    send_line(4, 64, 1'b0, 100);
    index_15 = line_count[4] - 1;
    wait_link(POST_MARGIN + 100);
    csr_expect(REG_TABLE_STATUS, TABLE_ENTRIES, "TABLE_STATUS with fourteen lines queued", 32'h0000003F);

    // the waiting line is posted when the first pick frees two entries, with the LINE_PERIOD then in force
    middle = (lines[2][index_13].deadline + lines[3][index_14].deadline) / 2;
    period = int'(middle - (link_cycle + 40));
    note($sformatf("LINE_PERIOD[4] %0d puts the waiting line between the 13th and 14th deadlines", period));
    source_write(4, SRC_LINE_PERIOD, period);
    set_link(1'b1);
    lines[4][index_15].deadline = link_cycle + period;
    last_deadline[4] = lines[4][index_15].deadline;
    drain(30000);
    for (int source = 0; source < NUM_SOURCES; source++) check_counters(source);
    if (!lines[4][index_15].delivered) begin
      fail("the line that waited for table space was not delivered");
    end else if (lines[4][index_15].sof_cycle < lines[2][index_13].sof_cycle || lines[4][index_15].sof_cycle > lines[3][index_14].sof_cycle) begin
      fail($sformatf("the line that waited for table space left at cycle %0d, not between the 13th (%0d) and the 14th (%0d)",
                     lines[4][index_15].sof_cycle, lines[2][index_13].sof_cycle, lines[3][index_14].sof_cycle));
    end
  endtask

  // first and last lines lost: short lines, no free slot, one-line containers
  task automatic edge_stream_full(int source, int count);
    for (int line = 0; line < count; line++) queue_line(source, 64, line == 0, 600);
    wait_source(source);
  endtask

  task automatic test_container_edges();
    watchdog_ns = 900000.0;
    power_on_reset();
    check_id();
    set_identifiers();
    commit_shares(5440, 0, 1813, 1813, 1814, 0);
    configure_source(1, 64, 3, 1000);
    set_link(1'b1);
    settle();
    wait_first_refill(1);
    note("short first line, short last line, long line");
    queue_line(1, 20, 1'b1, 600);
    queue_line(1, 64, 1'b0, 600);
    queue_line(1, 64, 1'b0, 600);
    queue_line(1, 64, 1'b1, 600);
    queue_line(1, 64, 1'b0, 600);
    queue_line(1, 10, 1'b0, 600);
    queue_line(1, 64, 1'b1, 600);
    queue_line(1, 69, 1'b0, 600);
    queue_line(1, 64, 1'b0, 600);
    wait_source(1);
    note("one-line containers");
    source_write(1, SRC_ACTIVE_HEIGHT, 1);
    settle();
    send_line(1, 64, 1'b1, 600);
    send_line(1, 64, 1'b1, 600);
    source_write(1, SRC_ACTIVE_HEIGHT, 3);
    settle();
    note("a short container and a line beyond the active height");
    send_line(1, 64, 1'b1, 600);
    send_line(1, 64, 1'b0, 600);
    edge_stream_full(1, 3);
    edge_stream_full(1, 4);
    edge_stream_full(1, 3);
    drain(20000);
    check_counters(1, 0);

    note("first and last lines dropped with every slot full");
    set_link(1'b0);
    wait_link(2000);
    configure_source(2, 64, 3, 1000);
    configure_source(3, 64, 4, 1000);
    settle();
    fork
      begin
        edge_stream_full(2, 3);
        send_line(2, 64, 1'b1, 600);
      end
      edge_stream_full(3, 4);
    join
    wait_link(100);
    set_link(1'b1);
    wait_delivered(2, 3, 20000);
    wait_delivered(3, 3, 20000);
    wait_link(RELEASE_MARGIN + 100);
    fork
      begin
        send_line(2, 64, 1'b0, 600);
        send_line(2, 64, 1'b0, 600);
      end
      edge_stream_full(3, 4);
    join
    drain(20000);
    check_counters(2, 1);
    check_counters(3, 1);
  endtask

  // a source idle for more than 2^17 link cycles, stuck lines clamped late, a refused commit
  task automatic wrap_stream(int source, int offset);
    if (offset > 0) queue_pause(source, offset);
    for (int line = 0; line < 3; line++) queue_line(source, 1280, 1'b0, 1300);
    wait_source(source);
  endtask

  // spend a source's credit, with no share, until one of its lines stays in the table
  task automatic hold_line(int source);
    int sent;
    int previous;
    sent = 0;
    previous = delivered_count[source];
    while (sent < 4 && delivered_count[source] - previous == sent) begin
      send_line(source, 1280, sent == 0, 1400);
      sent++;
      wait_link(3000);
    end
    if (delivered_count[source] - previous == sent) fail($sformatf("source %0d with SHARE 0 kept sending lines", source));
    held[source] = 1'b1;
  endtask

  // poll STATUS until every source in `sources` shows eligible
  task automatic wait_eligible(logic [4:0] sources, int timeout_cycles);
    logic [31:0] status;
    longint start;
    start = link_cycle;
    do begin
      wait_link(100);
      csr_read(REG_STATUS, status);
    end while ((status[8:4] & sources) != sources && link_cycle - start < timeout_cycles);
    if ((status[8:4] & sources) != sources) fail($sformatf("STATUS shows eligibility %05b after %0d cycles, expected %05b set", status[8:4], timeout_cycles, sources));
  endtask

  task automatic test_deadline_wrap();
    int gap;
    int index;
    int stuck;
    int behind;
    int clamped [$];
    int clamped_source [$];
    longint done;
    logic [31:0] late;
    logic [31:0] late_again;
    if (!$value$plusargs("gap=%d", gap)) gap = 160000;
    watchdog_ns = (gap + 80000) * link_period_ns;
    power_on_reset();
    check_id();
    set_identifiers();
    commit_shares(5440, 1088, 1088, 1088, 1088, 0);
    configure_source(0, 64, 720, 100);
    for (int source = 1; source < 4; source++) configure_source(source, 1280, 720, 100);
    configure_source(4, 64, 720, 1);
    set_link(1'b1);
    settle();
    wait_first_refill(0);
    note("source 4 has no share, so a line of it stays in the table");
    hold_line(4);
    stuck = line_count[4] - 1;
    send_line(0, 64, 1'b1, 200);
    for (int source = 1; source < 4; source++) queue_line(source, 1280, 1'b1, 1300);
    for (int source = 1; source < 4; source++) wait_source(source);
    wait_delivered(0, 1, 5000);
    drain(20000);
    index = line_count[0] - 1;
    done = lines[0][index].done_cycle;
    note($sformatf("a refused commit, then source 0 idles for %0d link cycles", gap));
    refused_commit(4, 6000, 0);

    // six lines wait behind source 4's with the link disabled until they are clamped too
    note("with the link disabled sources 1 to 3 queue two lines each with LINE_PERIOD 100");
    set_link(1'b0);
    for (int source = 1; source < 4; source++) held[source] = 1'b1;
    for (int source = 1; source < 4; source++) begin
      queue_pause(source, 100 * source);
      for (int line = 0; line < 2; line++) begin
        queue_line(source, 1280, 1'b0, 1300);
        clamped_source.push_back(source);
        clamped.push_back(line_count[source] + line);
      end
    end
    for (int source = 1; source < 4; source++) wait_source(source);

    while (link_cycle < done + 75000) wait_link(1000);
    csr_read(REG_LATE_COUNT, late);
    if (late[15:0] != 16'(held_entries())) fail($sformatf("LATE_COUNT is %0d with %0d entries more than 2^16 cycles late", late[15:0], held_entries()));
    csr_expect(REG_TABLE_STATUS, held_entries(), "TABLE_STATUS with the clamped lines", 32'h0000003F);
    csr_expect(source_register(4, SRC_SHARE), 0, "SHARE[4]");
    wait_link(1000);
    csr_read(REG_LATE_COUNT, late_again);
    // each late entry counts once, however long it stays late
    if (late_again[15:0] != late[15:0]) fail($sformatf("LATE_COUNT moves from %0d to %0d while no new entry goes late", late[15:0], late_again[15:0]));

    // a clamped entry stays ahead of every later insert, also one whose deadline is 2^17 past it in modulo order
    note("source 3 posts a line with LINE_PERIOD 65,000 behind the clamped lines, then the link is enabled");
    source_write(3, SRC_LINE_PERIOD, 65000);
    while (link_cycle < done + 82000) wait_link(100);
    send_line(3, 1280, 1'b0, 1300);
    behind = line_count[3] - 1;
    wait_link(POST_MARGIN);
    for (int source = 1; source < 4; source++) begin
      source_write(source, SRC_LINE_PERIOD, 60000);
      held[source] = 1'b0;
    end
    set_link(1'b1);
    drain(30000);
    foreach (clamped[position]) begin
      if (!lines[clamped_source[position]][clamped[position]].delivered) continue;
      if (lines[clamped_source[position]][clamped[position]].sof_cycle > lines[3][behind].sof_cycle) begin
        fail($sformatf("source 3's line posted after the clamp left ahead of source %0d line %0d, which was clamped", clamped_source[position], clamped[position]));
      end
    end

    // sources 1 to 3 start so that some of their lines are still queued, with credit, when source 0 posts
    while (link_cycle < done + gap - 3000) wait_link(100);
    note("sources 1 to 3 queue lines with LINE_PERIOD 60,000, then source 0 posts with LINE_PERIOD 100");
    fork
      wrap_stream(1, 0);
      wrap_stream(2, 150);
      wrap_stream(3, 300);
      begin
        while (link_cycle < done + gap - 95) @(posedge clk_link);
        send_line(0, 64, 1'b0, 200);
      end
    join
    wait_delivered(0, 2, 3000);
    index = line_count[0] - 1;
    if (lines[0][index].delivered && lines[0][index].sof_cycle > lines[0][index].done_cycle + 1100) begin
      fail($sformatf("source 0's line left %0d cycles after its last pixel, behind lines with later deadlines", lines[0][index].sof_cycle - lines[0][index].done_cycle));
    end
    if (lines[0][index].rivals == 0) fail("no line of another source waited with credit when source 0's line was picked");
    else note($sformatf("source 0's line was picked ahead of %0d waiting lines with later deadlines", lines[0][index].rivals));
    drain(30000);
    csr_write(REG_STATUS, 1);

    // source 4's clamped line still leaves ahead of a line posted long after it
    note("with the link disabled source 1 posts behind source 4's clamped line; source 4 gets a share");
    set_link(1'b0);
    send_line(1, 1280, 1'b0, 1300);
    behind = line_count[1] - 1;
    wait_link(POST_MARGIN);
    commit_shares(5440, 1088, 1088, 1088, 1088, 1088);
    held[4] = 1'b0;
    wait_eligible(5'b10010, 12000);
    set_link(1'b1);
    drain(30000);
    if (!lines[4][stuck].delivered || !lines[1][behind].delivered) begin
      fail("the clamped line of source 4 or the line posted after it was not delivered");
    end else if (lines[4][stuck].sof_cycle > lines[1][behind].sof_cycle) begin
      fail($sformatf("source 1's line posted after the clamp left at cycle %0d, ahead of source 4's clamped line at %0d",
                     lines[1][behind].sof_cycle, lines[4][stuck].sof_cycle));
    end
    for (int source = 0; source < NUM_SOURCES; source++) check_counters(source, 0);
  endtask

  // memory BIST started with video enabled and one source stopped in mid-line
  task automatic bist_stream(int source);
    if (source == 0) begin
      queue_line(0, 256, 1'b1, 400);
      queue_line(0, 128, 1'b0, 128, 0, 1'b1);
    end else begin
      queue_pause(source, 60 * source);
      queue_line(source, 256, 1'b1, 400);
      queue_line(source, 256, 1'b0, 400);
    end
    wait_source(source);
  endtask

  task automatic resume_stream(int source);
    if (source > 0) queue_pause(source, 60 * source);
    queue_line(source, 256, 1'b1, 400);
    queue_line(source, 256, 1'b0, 400);
    wait_source(source);
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    longint start;
    int lines_before;
    int length;
    realtime bist_start_ns;
    watchdog_ns = 800000.0;
    power_on_reset();
    check_id();
    set_identifiers();
    for (int source = 0; source < NUM_SOURCES; source++) configure_source(source, 256, 2, 5440);
    set_link(1'b1);
    settle();
    note("nine lines queued, source 0 stopped in mid-line");
    fork
      bist_stream(0);
      bist_stream(1);
      bist_stream(2);
      bist_stream(3);
      bist_stream(4);
    join
    start = link_cycle;
    while (lines_on_port < 9 && link_cycle - start < 20000) @(posedge clk_link);
    if (lines_on_port < 9) fail("the queued lines did not start");

    note("BIST started while the last line is on the link");
    bist_active = 1'b1;
    model_bist_abort();
    lines_before = lines_on_port;
    csr_write(REG_BIST_CONTROL, 1);
    csr_expect(REG_STATUS, 2, "STATUS.BIST_BUSY during the BIST", 32'h00000002);
    csr_expect(REG_BIST_STATUS, 1, "BIST_STATUS during the BIST", 32'h00000007);
    csr_write(REG_BIST_CONTROL, 1);
    start = link_cycle;
    bist_start_ns = $realtime;
    do begin
      wait_link(512);
      csr_read(REG_BIST_STATUS, status);
    end while (status[0] && link_cycle - start < 40000);
    if (status[0]) fail("BIST still busy after 40,000 link cycles");
    note($sformatf("BIST finished after about %0d link cycles", link_cycle - start));
    // window of the March sequence for the BIST power case: past the drain, before the last poll
    $display("FIGURE bist_from_ns %0.0f", bist_start_ns + 2000.0 * link_period_ns);
    $display("FIGURE bist_to_ns %0.0f", $realtime - 1024.0 * link_period_ns);
    if (status[2:0] != 3'b010) fail($sformatf("BIST_STATUS is %03b, expected done without fail", status[2:0]));
    csr_expect(REG_BIST_FAIL_MAP, 0, "BIST_FAIL_MAP");
    csr_expect(REG_BIST_FAIL_ADDR, 0, "BIST_FAIL_ADDR");
    csr_expect(REG_STATUS, 0, "STATUS.BIST_BUSY after the BIST", 32'h00000002);
    if (lines_on_port != lines_before) fail("a line started during the BIST");
    if (delivered_total != 9) fail($sformatf("%0d lines finished around the BIST, expected 9", delivered_total));
    bist_active = 1'b0;
    hold_until = link_cycle + 50;

    note("video resumes at the next sof");
    fork
      resume_stream(0);
      resume_stream(1);
      resume_stream(2);
      resume_stream(3);
      resume_stream(4);
    join
    drain(20000);
    bist_flushes_table();
    for (int source = 0; source < NUM_SOURCES; source++) begin
      csr_expect(source_register(source, SRC_LINES_DROPPED), 0, $sformatf("LINES_DROPPED[%0d]", source), 32'h0000FFFF);
      csr_expect(source_register(source, SRC_LINES_POSTED), delivered_count[source] + flushed_count(source), $sformatf("LINES_POSTED[%0d]", source), 32'h0000FFFF);
    end

    note("two BISTs with the link idle, each timed at the ports");
    bist_length(1'b0, length);
    $display("FIGURE bist_cycles %0d", length);
    bist_length(1'b1, length);
  endtask

  // A BIST started with no line on the link, none queued and none being written sets done exactly
  // L = H_rise + 57 + (the March cycles) + H_fall clk_link cycles after the clk_axi edge at which
  // the starting write's s_axi_bvalid rises (specification, section Memory BIST). A BIST_STATUS
  // read accepted D cycles after that edge shows busy for D < L and done for D >= L. D is even,
  // since every clk_axi edge is a clk_link edge, and two reads are at least 6 cycles apart. The
  // start is therefore chosen so that L is even, with reads at L (done) and L - 6 (busy), or odd
  // (`odd` = 1), with reads at L - 1 (busy) and L + 5 (done). Together the two BISTs fail if the
  // length is one cycle longer or shorter.
  task automatic bist_length(bit odd, output int length);
    logic [31:0] early_status;
    logic [31:0] late_status;
    longint accept;
    longint start_edge;
    longint request_fall;
    longint act_cycle;
    int rise;
    int fall;
    int early;
    int late;
    bit rise_clear;
    bit fall_clear;
    bit found;
    axi_sync();
    @(posedge clk_axi);
    found = 1'b0;
    for (int delay = 0; delay < 32 && !found; delay++) begin
      // the write is accepted at `accept`, and its response rises one clk_axi cycle later
      accept = link_cycle + 4 + 2 * delay;
      start_edge = accept + 3;
      rise = bist_handshake(start_edge, rise_clear);
      request_fall = start_edge + rise + BIST_FIXED_CYCLES + bist_march_cycles();
      fall = bist_handshake(request_fall, fall_clear);
      length = rise + BIST_FIXED_CYCLES + bist_march_cycles() + fall;
      found = rise_clear && fall_clear && (length % 2 == int'(odd));
    end
    if (!found) begin
      fail($sformatf("bench: no BIST start within 32 clk_axi cycles gives a length of the wanted parity"));
      return;
    end
    if (rise < BIST_HANDSHAKE_MIN || rise > BIST_HANDSHAKE_MAX || fall < BIST_HANDSHAKE_MIN || fall > BIST_HANDSHAKE_MAX) begin
      fail($sformatf("bench: BIST handshakes of %0d and %0d cycles, outside %0d to %0d", rise, fall, BIST_HANDSHAKE_MIN, BIST_HANDSHAKE_MAX));
    end
    if (odd) begin
      early = length - 1;
      late = length + 5;
    end else begin
      late = length;
      early = length - 6;
    end
    note($sformatf("BIST started with the link idle: handshakes %0d and %0d cycles, length %0d cycles; BIST_STATUS read at %0d and %0d",
                   rise, fall, length, early, late));
    bist_active = 1'b1;
    model_bist_abort();
    bist_start_at(accept);
    fork
      follow_handshake(request_fall, act_cycle);
      begin
        bist_status_at(accept + 2 + early, early_status);
        bist_status_at(accept + 2 + late, late_status);
      end
    join
    if (act_cycle != request_fall + fall) begin
      fail($sformatf("bench: the clock arithmetic gives the acknowledges at cycle %0d, the clocks at cycle %0d", request_fall + fall, act_cycle));
    end
    if (early_status[2:0] !== 3'b001) begin
      fail($sformatf("BIST_STATUS read %0d cycles after the start shows %03b, expected busy: the BIST ended early, its length is %0d cycles",
                     early, early_status[2:0], length));
    end
    if (late_status[2:0] !== 3'b010) begin
      fail($sformatf("BIST_STATUS read %0d cycles after the start shows %03b, expected done without fail: the BIST ended late, its length is %0d cycles",
                     late, late_status[2:0], length));
    end
    csr_expect(REG_BIST_FAIL_MAP, 0, "BIST_FAIL_MAP");
    bist_active = 1'b0;
    hold_until = link_cycle + 50;
  endtask

  // lines posted and then discarded by a BIST still count as posted
  function automatic int flushed_count(int source);
    int count;
    count = 0;
    for (int position = 0; position < line_count[source]; position++) begin
      if (lines[source][position].epoch == reset_epoch && lines[source][position].status == LINE_FLUSHED) count++;
    end
    return count;
  endfunction

  // a BIST started with whole containers queued in the table discards them and frees their slots
  task automatic bist_flushes_table();
    logic [31:0] status;
    longint start;
    note("ten lines queued with the link disabled, then a BIST");
    set_link(1'b0);
    fork
      resume_stream(0);
      resume_stream(1);
      resume_stream(2);
      resume_stream(3);
      resume_stream(4);
    join
    wait_link(POST_MARGIN + 100);
    csr_expect(REG_TABLE_STATUS, 4 * NUM_SOURCES, "TABLE_STATUS with ten lines queued", 32'h0000003F);

    bist_active = 1'b1;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      for (int position = walk_index[source]; position < line_count[source]; position++) begin
        if (lines[source][position].epoch == reset_epoch && lines[source][position].status == LINE_COMPLETE) lines[source][position].status = LINE_FLUSHED;
      end
    end
    model_bist_abort();
    csr_write(REG_BIST_CONTROL, 1);
    start = link_cycle;
    do begin
      wait_link(512);
      csr_read(REG_BIST_STATUS, status);
    end while (status[0] && link_cycle - start < 40000);
    if (status[2:0] != 3'b010) fail($sformatf("BIST with lines queued: BIST_STATUS is %03b after %0d link cycles, expected done without fail", status[2:0], link_cycle - start));
    csr_expect(REG_TABLE_STATUS, 0, "TABLE_STATUS after the BIST", 32'h0000003F);
    bist_active = 1'b0;

    note("the queued lines are lost; video resumes at the next sof");
    set_link(1'b1);
    fork
      resume_stream(0);
      resume_stream(1);
      resume_stream(2);
      resume_stream(3);
      resume_stream(4);
    join
    drain(20000);
  endtask

  // resets of minimum length in mid-traffic and across each crossing
  bit traffic_on = 1'b0;
  bit traffic_stop = 1'b0;
  int streams_running = 0;

  task automatic reset_stream(int source);
    streams_running++;
    while (!traffic_stop) begin
      if (traffic_on) send_container(source, 4, 16, 300, 40);
      else wait_pix(20);
    end
    streams_running--;
  endtask

  task automatic reset_setup();
    set_identifiers();
    configure_source(0, 16, 4, 400);
    configure_source(1, 16, 4, 400);
    set_link(1'b1);
    settle();
    wait_first_refill(0);
    traffic_on = 1'b1;
    wait_delivered(0, 4, 20000);
    wait_delivered(1, 4, 20000);
  endtask

  task automatic reset_values();
    post_expect(REG_CONTROL, 0, "CONTROL after reset");
    post_expect(REG_MIN_IDLE, 6, "MIN_IDLE after reset");
    post_expect(REG_STATUS, 0, "STATUS after reset", 32'h00000003);
    post_expect(REG_TABLE_STATUS, 0, "TABLE_STATUS after reset");
    post_expect(REG_BIST_STATUS, 0, "BIST_STATUS after reset");
    post_expect(source_register(1, SRC_ACTIVE_WIDTH), 1280, "ACTIVE_WIDTH after reset");
    post_expect(source_register(0, SRC_SHARE), 1088, "SHARE after reset");
    post_expect(source_register(0, SRC_LINES_POSTED), 0, "LINES_POSTED after reset");
    post_expect(source_register(0, SRC_CREDIT), RESET_SHARE, "CREDIT after the first refill");
    axi_sync();
  endtask

  // rst_n low with test_mode set to `mode`, and a read of ID waiting at the AXI port when rst_n rises
  task automatic reset_in_mode(bit mode);
    int edges;
    bit ready;
    bit accepted;
    logic [31:0] data;
    rst_n = 1'b0;
    reset_falls();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    #(50.0);
    test_mode = mode;
    #(60.0);
    @(posedge clk_axi);
    #(7.0);
    rst_n = 1'b1;
    axi_edges_after_release = 0;
    reset_rises();

    // the edge at which the read address is taken
    edges = 0;
    accepted = 1'b0;
    while (!accepted && edges < 8) begin
      @(negedge clk_axi);
      ready = s_axi_arready;
      @(posedge clk_axi);
      edges++;
      accepted = ready;
    end
    #1.0;
    s_axi_arvalid = 1'b0;
    read_outstanding = accepted;
    if (mode && edges != 1) fail($sformatf("test_mode: the read waiting at release was taken at clk_axi edge %0d, expected the first", edges));
    if (!mode && (edges < 3 || edges > 4)) fail($sformatf("the read waiting at release was taken at clk_axi edge %0d, expected the 3rd or 4th", edges));
    if (!accepted) return;
    s_axi_rready = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_axi);
      edges++;
    end while (!s_axi_rvalid && edges <= AXI_TIMEOUT);
    data = s_axi_rdata;
    if (!s_axi_rvalid) fail("the read waiting at release got no data");
    else if (data != ID_VALUE) fail($sformatf("the read waiting at release returns 0x%08h", data));
    read_outstanding = 1'b0;
    #1.0;
    s_axi_rready = 1'b0;
  endtask

  task automatic test_reset();
    int iterations;
    int kind;
    int step;
    int marker;
    int first_edge;
    logic [31:0] data;
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 12;
    watchdog_ns = (iterations + 2) * 9000.0 * link_period_ns + 100000.0;
    power_on_reset();
    check_id();
    fork
      reset_stream(0);
      reset_stream(1);
    join_none
    for (int iteration = 0; iteration < iterations; iteration++) begin
      reset_setup();
      kind = iteration < 8 ? 0 : (iteration < 10 ? 1 : 2);
      step = iteration < 8 ? iteration : iteration % 2;
      case (kind)
        0: begin
          marker = lines_done[0];
          while (lines_done[0] == marker) @(posedge clk_link);
          #(pix_period_ns + step * link_period_ns + 0.3);
          note($sformatf("reset %0d: %0d link cycles into a full-flag crossing", iteration, step));
        end
        1: begin
          marker = b_eof_count;
          while (b_eof_count == marker) @(posedge clk_link);
          #(step * 3.0 * link_period_ns + 0.6);
          note($sformatf("reset %0d: %0d link cycles after a line's last frame", iteration, 3 * step));
        end
        default: begin
          source_write(1, SRC_ACTIVE_WIDTH, step == 0 ? 24 : 16);
          #(step * 2.0 * pix_period_ns + 0.9);
          note($sformatf("reset %0d: %0d pixel cycles into a configuration handshake", iteration, 2 * step));
        end
      endcase
      traffic_on = 1'b0;
      pulse_reset(100.0);

      // an access presented in the first cycle after reset
      if (iteration % 2 == 0) begin
        csr_read(REG_ID, data);
        first_edge = axi_first_edges;
        if (data != ID_VALUE) fail($sformatf("first read after reset returns 0x%08h", data));
      end else begin
        csr_write(source_register(0, SRC_D_ID), 32'h00ABCDEF);
        first_edge = axi_first_edges;
        csr_expect(source_register(0, SRC_D_ID), 32'h00ABCDEF, "D_ID written in the first cycle after reset");
      end
      if (first_edge > 4 || first_edge < 0) fail($sformatf("first access after reset accepted at clk_axi edge %0d", first_edge));
      reset_values();
    end

    // test_mode bypasses the synchronisers, so every domain leaves reset with rst_n
    note("test_mode set while rst_n is low; video runs through every domain");
    reset_in_mode(1'b1);
    reset_values();
    reset_setup();
    traffic_on = 1'b0;
    note("test_mode cleared while rst_n is low");
    reset_in_mode(1'b0);
    reset_values();

    reset_setup();
    traffic_on = 1'b0;
    traffic_stop = 1'b1;
    while (streams_running > 0) @(posedge clk_pix);
    drain(20000);
    check_counters(0, 0);
    check_counters(1, 0);
  endtask

  initial begin : main
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < 9; index++) state = crc32_byte(state, 8'h31 + 8'(index));
    if (~state != 32'hCBF43926) fail($sformatf("bench CRC self-test gives 0x%08h", ~state));
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    verbose = $test$plusargs("verbose");
    note($sformatf("link %0.3f ns, pixel %0.3f ns, AXI %0.3f ns", link_period_ns, pix_period_ns, 2.0 * link_period_ns));
    case (test_name)
      "sustained": test_sustained();
      "min_idle_12": test_min_idle_12();
      "mixed_periods": test_mixed_periods();
      "credit_edge": test_credit_edge();
      "uneven_shares": test_uneven_shares();
      "config_change": test_config_change();
      "container_edges": test_container_edges();
      "deadline_wrap": test_deadline_wrap();
      "mbist": test_mbist();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
