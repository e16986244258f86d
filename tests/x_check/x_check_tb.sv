// Unknown control outputs after reset

module x_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real LINK_PERIOD_NS = 9.411;
  localparam real PIX_PERIOD_NS = 13.468;
  localparam real PIX_OFFSET_NS = 3.3;
  localparam real RESET_NS = 100.0;
  localparam real RUN_NS = 2000.0;
  localparam int OUTPUTS = 8;

  // clocks, reset and quiet inputs
  logic clk_link = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] pix_rgb = '0;
  logic pix_control = 1'b0;
  logic [11:0] axi_address = '0;
  logic [31:0] axi_data = '0;
  logic [3:0] axi_strobe = '0;
  logic axi_control = 1'b0;

  // control outputs
  logic [31:0] pcs_txd;
  logic [3:0] pcs_txk;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [7:0] scan_out;

  string names [OUTPUTS] = '{"pcs_txk", "pcs_txd", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                             "s_axi_arready", "s_axi_rvalid", "scan_out"};
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string first_value [OUTPUTS];
  int samples;
  bit checking;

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
    .s_axi_awaddr(axi_address),
    .s_axi_awvalid(axi_control),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(axi_data),
    .s_axi_wstrb(axi_strobe),
    .s_axi_wvalid(axi_control),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(axi_control),
    .s_axi_araddr(axi_address),
    .s_axi_arvalid(axi_control),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(axi_control)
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

  function automatic string value_of(int index);
    case (index)
      0: return $sformatf("%b", pcs_txk);
      1: return $sformatf("%h", pcs_txd);
      2: return $sformatf("%b", s_axi_awready);
      3: return $sformatf("%b", s_axi_wready);
      4: return $sformatf("%b", s_axi_bvalid);
      5: return $sformatf("%b", s_axi_arready);
      6: return $sformatf("%b", s_axi_rvalid);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(pcs_txk);
      1: return $isunknown(pcs_txd);
      2: return $isunknown(s_axi_awready);
      3: return $isunknown(s_axi_wready);
      4: return $isunknown(s_axi_bvalid);
      5: return $isunknown(s_axi_arready);
      6: return $isunknown(s_axi_rvalid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // sample at each falling edge of clk_link
  // That is half a link cycle after every rising edge of clk_link and clk_axi, where the outputs are settled.
  always @(negedge clk_link) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
            first_value[index] = value_of(index);
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  initial begin
    int passed;
    int failed;
    bit ok;

    // reset from an unknown state with every clock running
    $display("x check: rst_n low for %0.0f ns with every clock running", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("x check: rst_n released at %0.3f us, checking the control outputs for %0.1f us", $realtime / 1000.0,
             RUN_NS / 1000.0);
    #(RUN_NS);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      ok = samples > 0 && unknown_samples[index] == 0;
      if (unknown_samples[index] == 0) begin
        $display("%s: known in all %0d samples, %s", names[index], samples, ok ? "PASS" : "FAIL");
      end else begin
        $display("%s: unknown in %0d of %0d samples, first at %0.3f us (%s), FAIL", names[index],
                 unknown_samples[index], samples, first_unknown[index] / 1000.0, first_value[index]);
      end
      if (ok) passed++;
      else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "x check: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
