// Scan chain flush test

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 512;
  localparam int MARKER_BLOCK = 64;

  // shift clock, scan pins and quiet functional inputs
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [23:0] pix_rgb = '0;
  logic pix_control = 1'b0;
  logic [11:0] axi_address = '0;
  logic [31:0] axi_data = '0;
  logic [3:0] axi_strobe = '0;
  logic axi_control = 1'b0;

  int max_length;
  int scan_flops;
  int length [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  string first_mismatch [CHAINS];
  logic [CHAINS-1:0] flushed;
  int passed;
  int failed;

  // Shift mode: test_mode and scan_en high, reset released, every clock on the one shift clock.
  aardwolf_advb dut (
    .clk_link(clk),
    .clk_pix(clk),
    .clk_axi(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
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
    .pcs_txd(),
    .pcs_txk(),
    .s_axi_awaddr(axi_address),
    .s_axi_awvalid(axi_control),
    .s_axi_awready(),
    .s_axi_wdata(axi_data),
    .s_axi_wstrb(axi_strobe),
    .s_axi_wvalid(axi_control),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(axi_control),
    .s_axi_araddr(axi_address),
    .s_axi_arvalid(axi_control),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(axi_control)
  );

  // run the shift clock
  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // 0011 repeated, shifted by the chain, with one inverted bit per block that walks
  function automatic logic pattern_bit(int chain, int index);
    logic base;
    logic marker;
    base = logic'(((index + chain) >> 1) & 1);
    marker = (index % MARKER_BLOCK) == ((index / MARKER_BLOCK + 5 * chain) % MARKER_BLOCK);
    return base ^ marker;
  endfunction

  // drive one bit into every chain; seen is what scan_out showed before it
  // scan_in changes on the falling edge, so a bit driven at falling edge n shows at
  // scan_out at falling edge n + length.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = data;
  endtask

  task automatic flush_zeros();
    logic [CHAINS-1:0] seen;
    $display("scan flush: shifting %0d zeros into every chain", max_length);
    for (int cycle = 0; cycle < max_length; cycle++) begin
      shift('0, seen);
    end
    shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed[chain] = (seen[chain] === 1'b0);
      if (!flushed[chain]) begin
        $display("scan flush: chain %0d shows %b after %0d zeros", chain, seen[chain], max_length);
      end
    end
  endtask

  task automatic measure_lengths();
    logic [CHAINS-1:0] seen;
    int found;
    $display("scan flush: measuring each chain's length with a single 1");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    shift('1, seen);
    found = 0;
    for (int cycle = 1; cycle <= max_length && found < CHAINS; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && seen[chain] !== 1'b0) begin
          length[chain] = cycle;
          found++;
          if (seen[chain] !== 1'b1) begin
            $display("scan flush: chain %0d shows %b after %0d cycles", chain, seen[chain], cycle);
          end
        end
      end
    end
  endtask

  task automatic shift_pattern();
    logic [CHAINS-1:0] data;
    logic [CHAINS-1:0] seen;
    int longest;
    int index;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_mismatch[chain] = "";
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $display("scan flush: shifting a %0d-bit pattern through every chain", PATTERN_BITS);
    for (int cycle = 0; cycle < PATTERN_BITS + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = (cycle < PATTERN_BITS) ? pattern_bit(chain, cycle) : 1'b0;
      end
      shift(data, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain];
        if (length[chain] > 0 && index >= 0 && index < PATTERN_BITS) begin
          checked[chain]++;
          if (seen[chain] !== pattern_bit(chain, index)) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = $sformatf(", first at bit %0d: %b, expected %b", index, seen[chain],
                                                pattern_bit(chain, index));
            end
            mismatches[chain]++;
          end
        end
      end
    end
  endtask

  task automatic report();
    bit ok;
    int total;
    passed = 0;
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      ok = flushed[chain] && length[chain] > 0 && mismatches[chain] == 0 && checked[chain] == PATTERN_BITS;
      if (length[chain] > 0) begin
        total += length[chain];
      end
      if (length[chain] < 0) begin
        $display("chain %0d: no 1 seen within %0d cycles, FAIL", chain, max_length);
      end else begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong%s, %s", chain, length[chain], mismatches[chain],
                 checked[chain], first_mismatch[chain], ok ? "PASS" : "FAIL");
      end
      if (ok) passed++;
      else failed++;
    end

    // every scan flop of the netlist must sit in a chain
    ok = scan_flops > 0 && total == scan_flops;
    $display("scan flops: %0d in the chains, %0d in the netlist, %s", total, scan_flops, ok ? "PASS" : "FAIL");
    if (ok) passed++;
    else failed++;
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan flush: +scan_flops=N, the netlist's scan flop count, is missing");
      scan_flops = 0;
    end
    flush_zeros();
    measure_lengths();
    shift_pattern();
    report();
    if (failed > 0) begin
      $fatal(1, "scan flush: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
