// Memory BIST fault test

module bist_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real LINK_PERIOD_NS = 9.411;
  localparam real PIX_PERIOD_NS = 13.468;
  localparam real PIX_OFFSET_NS = 3.3;
  localparam real RESET_NS = 100.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int AXI_TIMEOUT = 200;
  localparam int BIST_TIMEOUT = 40000;
  localparam int POLL_INTERVAL = 1000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h018;
  localparam logic [11:0] REG_BIST_STATUS = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL_ADDR = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h41445642;

  // clocks, reset and quiet inputs
  logic clk_link = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] scan_out;
  logic [23:0] pix_rgb = '0;
  logic pix_control = 1'b0;
  logic [31:0] pcs_txd;
  logic [3:0] pcs_txk;

  // AXI4-Lite master
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;

  int expect_fail;
  int stuck_macro;
  int stuck_address;
  int passed;
  int failed;

  aardwolf_advb dut (
    .clk_link(clk_link),
    .clk_pix(clk_pix),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .pix0_rgb(pix_rgb),
    .pix0_valid(pix_control),
    .pix0_sol(pix_control),
    .pix0_sof(pix_control),
    .pix1_rgb(pix_rgb),
    .pix1_valid(pix_control),
    .pix1_sol(pix_control),
    .pix1_sof(pix_control),
    .pix2_rgb(pix_rgb),
    .pix2_valid(pix_control),
    .pix2_sol(pix_control),
    .pix2_sof(pix_control),
    .pix3_rgb(pix_rgb),
    .pix3_valid(pix_control),
    .pix3_sol(pix_control),
    .pix3_sof(pix_control),
    .pix4_rgb(pix_rgb),
    .pix4_valid(pix_control),
    .pix4_sol(pix_control),
    .pix4_sof(pix_control),
    .pcs_txd(pcs_txd),
    .pcs_txk(pcs_txk),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready)
  );

  // clk_axi is clk_link divided by 2 and rises with it; clk_pix is asynchronous
  initial begin
    forever begin
      #(LINK_PERIOD_NS / 2.0);
      clk_link = 1'b1;
      clk_axi = ~clk_axi;
      #(LINK_PERIOD_NS / 2.0);
      clk_link = 1'b0;
    end
  end

  initial begin
    #(PIX_OFFSET_NS);
    forever begin
      #(PIX_PERIOD_NS / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  function automatic void check(bit ok, string text);
    $display("%s: %s", text, ok ? "PASS" : "FAIL");
    if (ok) passed++;
    else failed++;
  endfunction

  // AXI handshakes
  // Inputs change a little after the rising edge and outputs are sampled at the falling edge,
  // so the zero-delay netlist never races the testbench.
  task automatic axi_edge();
    @(posedge clk_axi);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int cycles;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    cycles = 0;
    while (awvalid || wvalid) begin
      @(negedge clk_axi);
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      axi_edge();
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
      if (++cycles > AXI_TIMEOUT) $fatal(1, "bist fault: write of 0x%03h not accepted", address);
    end
    bready = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_axi);
      if (++cycles > AXI_TIMEOUT) $fatal(1, "bist fault: no write response for 0x%03h", address);
    end while (bvalid !== 1'b1);
    axi_edge();
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int cycles;
    araddr = address;
    arvalid = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_axi);
      if (++cycles > AXI_TIMEOUT) $fatal(1, "bist fault: read of 0x%03h not accepted", address);
    end while (arready !== 1'b1);
    axi_edge();
    arvalid = 1'b0;
    rready = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_axi);
      if (++cycles > AXI_TIMEOUT) $fatal(1, "bist fault: no read data for 0x%03h", address);
    end while (rvalid !== 1'b1);
    data = rdata;
    axi_edge();
    rready = 1'b0;
  endtask

  task automatic run_bist(output logic [31:0] status);
    int waited;
    $display("bist fault: starting the BIST through BIST_CONTROL");
    axi_write(REG_BIST_CONTROL, 32'h1);
    waited = 0;
    do begin
      repeat (POLL_INTERVAL) @(posedge clk_link);
      waited += POLL_INTERVAL;
      axi_read(REG_BIST_STATUS, status);
      $display("bist fault: %0d link cycles, BIST_STATUS 0x%08h", waited, status);
    end while (status[0] !== 1'b0 && waited < BIST_TIMEOUT);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] fail_map;
    logic [31:0] fail_addr;
    logic [31:0] expected_map;
    logic [31:0] expected_addr;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) $fatal(1, "bist fault: +expect_fail=0|1 is missing");
    if (expect_fail != 0) begin
      if (!$value$plusargs("stuck_macro=%d", stuck_macro)) $fatal(1, "bist fault: +stuck_macro=N is missing");
      if (!$value$plusargs("stuck_address=%d", stuck_address)) $fatal(1, "bist fault: +stuck_address=N is missing");
      $display("bist fault: macro %0d has a stuck cell at address %0d", stuck_macro, stuck_address);
      expected_map = 32'h1 << stuck_macro;
      expected_addr = (32'(stuck_macro) << 16) | 32'(stuck_address);
    end else begin
      $display("bist fault: every macro is good");
      expected_map = 0;
      expected_addr = 0;
    end

    // reset with every clock running
    $display("bist fault: reset for %0.0f ns", RESET_NS);
    #(RESET_NS);
    @(negedge clk_link);
    rst_n = 1'b1;
    repeat (8) axi_edge();

    axi_read(REG_ID, value);
    check(value === ID_VALUE, $sformatf("ID 0x%08h", value));

    run_bist(status);
    check(status[2:0] === {expect_fail != 0, 2'b10},
          $sformatf("BIST_STATUS 0x%08h, expected done with fail = %0d", status, expect_fail != 0));
    axi_read(REG_BIST_FAIL_MAP, fail_map);
    check(fail_map === expected_map, $sformatf("BIST_FAIL_MAP 0x%08h, expected 0x%08h", fail_map, expected_map));
    axi_read(REG_BIST_FAIL_ADDR, fail_addr);
    check(fail_addr === expected_addr, $sformatf("BIST_FAIL_ADDR 0x%08h, expected 0x%08h", fail_addr, expected_addr));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "bist fault: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
