// Aardwolf-ADVB top level

module aardwolf_advb
  import advb_pkg::*;
#(
  parameter int TABLE_DEPTH = 28
) (
  input  logic        clk_link,
  input  logic        clk_pix,
  input  logic        clk_axi,
  input  logic        rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  // scan chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic [23:0] pix0_rgb,
  input  logic        pix0_valid,
  input  logic        pix0_sol,
  input  logic        pix0_sof,

  input  logic [23:0] pix1_rgb,
  input  logic        pix1_valid,
  input  logic        pix1_sol,
  input  logic        pix1_sof,

  input  logic [23:0] pix2_rgb,
  input  logic        pix2_valid,
  input  logic        pix2_sol,
  input  logic        pix2_sof,

  input  logic [23:0] pix3_rgb,
  input  logic        pix3_valid,
  input  logic        pix3_sol,
  input  logic        pix3_sof,

  input  logic [23:0] pix4_rgb,
  input  logic        pix4_valid,
  input  logic        pix4_sol,
  input  logic        pix4_sof,

  output logic [31:0] pcs_txd,
  output logic [3:0]  pcs_txk,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  // resets
  logic rst_link_n;
  logic rst_pix_n;
  logic rst_axi_n;

  // pixel side
  logic [NUM_SOURCES-1:0] cfg_req_axi;
  logic [NUM_SOURCES-1:0] cfg_enable_axi;
  logic [10:0] cfg_width_axi [NUM_SOURCES];
  logic [11:0] cfg_height_axi [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] cfg_ack_pix;
  logic [NUM_SOURCES-1:0] snap_req_axi;
  logic [NUM_SOURCES-1:0] snap_ack_pix;
  logic [15:0] snap_posted [NUM_SOURCES];
  logic [15:0] snap_dropped [NUM_SOURCES];
  logic [15:0] snap_malformed [NUM_SOURCES];
  logic [15:0] snap_framing [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] bist_ack_pix;
  logic [NUM_SLOTS-1:0] slot_full_pix;
  line_meta_t slot_meta_pix [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] slot_free_link;
  logic [2:0] slot_wr_en [NUM_SOURCES];
  logic [SLOT_ADDR_BITS-1:0] slot_wr_addr [NUM_SOURCES];
  logic [31:0] slot_wr_data [NUM_SOURCES];

  // slot read side
  logic [NUM_SLOTS-1:0] rd_en;
  logic [SLOT_ADDR_BITS-1:0] rd_addr;
  logic [3:0] rd_select;
  logic [31:0] rd_data;
  logic [31:0] slot_rdata [NUM_SLOTS];

  // posting and scheduling
  logic [DEADLINE_BITS-1:0] now;
  logic post_valid;
  table_entry_t post_a;
  logic post_ready;
  table_entry_t post_b;
  logic release_valid;
  logic [3:0] release_slot;
  logic poster_idle;
  line_meta_t slot_meta_link [NUM_SLOTS];
  logic pick_enable;
  logic [NUM_SOURCES-1:0] eligible;
  logic pick_valid;
  table_entry_t picked_a;
  table_entry_t picked_b;
  logic [5:0] occupancy;
  logic late_event;
  logic fb_request;
  logic fb_grant;
  table_entry_t fb_frame;
  logic fb_idle;

  // configuration and status
  logic link_enable;
  logic [3:0] min_idle;
  logic [15:0] line_time_next_axi;
  logic [15:0] share_next_axi [NUM_SOURCES];
  logic [15:0] line_period_axi [NUM_SOURCES];
  logic [10:0] active_width_axi [NUM_SOURCES];
  logic [23:0] d_id [NUM_SOURCES];
  logic [23:0] s_id [NUM_SOURCES];
  logic commit_axi;
  logic commit_refused;
  logic [15:0] share_now [NUM_SOURCES];
  logic [15:0] line_time_now;
  logic [CREDIT_BITS-1:0] credit [NUM_SOURCES];
  logic reg_wr_en;
  logic [11:0] reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic [3:0] reg_wr_strb;
  logic reg_rd_en;
  logic [11:0] reg_rd_addr;
  logic [31:0] reg_rd_data;

  // memory BIST
  logic bist_start_axi;
  logic bist_req_link;
  logic bist_en;
  logic bist_wr_en;
  logic [SLOT_ADDR_BITS-1:0] bist_wr_addr;
  logic [31:0] bist_wr_data;
  logic bist_rd_en;
  logic [SLOT_ADDR_BITS-1:0] bist_rd_addr;
  logic bist_busy;
  logic bist_done;
  logic bist_fail;
  logic [14:0] bist_fail_map;
  logic [9:0] bist_fail_addr;
  logic [3:0] bist_fail_macro;
  logic flush;

  // scan chains replace this constant in the netlist
  assign scan_out = 8'h00;

  advb_clkrst u_clkrst (
    .clk_link(clk_link),
    .clk_pix(clk_pix),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_link_n(rst_link_n),
    .rst_pix_n(rst_pix_n),
    .rst_axi_n(rst_axi_n)
  );

  // source 0
  advb_ingest #(
    .SOURCE(0)
  ) u_ingest0 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .scan_en(scan_en),
    .pix_rgb(pix0_rgb),
    .pix_valid(pix0_valid),
    .pix_sol(pix0_sol),
    .pix_sof(pix0_sof),
    .cfg_req_axi(cfg_req_axi[0]),
    .cfg_enable_axi(cfg_enable_axi[0]),
    .cfg_width_axi(cfg_width_axi[0]),
    .cfg_height_axi(cfg_height_axi[0]),
    .cfg_ack_pix(cfg_ack_pix[0]),
    .snap_req_axi(snap_req_axi[0]),
    .snap_ack_pix(snap_ack_pix[0]),
    .snap_posted(snap_posted[0]),
    .snap_dropped(snap_dropped[0]),
    .snap_malformed(snap_malformed[0]),
    .snap_framing(snap_framing[0]),
    .bist_req_link(bist_req_link),
    .bist_ack_pix(bist_ack_pix[0]),
    .slot_full_pix(slot_full_pix[2:0]),
    .slot_meta_pix(slot_meta_pix[0:2]),
    .slot_free_link(slot_free_link[2:0]),
    .slot_wr_en(slot_wr_en[0]),
    .slot_wr_addr(slot_wr_addr[0]),
    .slot_wr_data(slot_wr_data[0])
  );

  advb_slot u_slot_0_0 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[0][0]),
    .wr_addr(slot_wr_addr[0]),
    .wr_data(slot_wr_data[0]),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[0]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_0_1 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[0][1]),
    .wr_addr(slot_wr_addr[0]),
    .wr_data(slot_wr_data[0]),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[1]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_0_2 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[0][2]),
    .wr_addr(slot_wr_addr[0]),
    .wr_data(slot_wr_data[0]),
    .rd_en(rd_en[2]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[2]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  // source 1
  advb_ingest #(
    .SOURCE(1)
  ) u_ingest1 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .scan_en(scan_en),
    .pix_rgb(pix1_rgb),
    .pix_valid(pix1_valid),
    .pix_sol(pix1_sol),
    .pix_sof(pix1_sof),
    .cfg_req_axi(cfg_req_axi[1]),
    .cfg_enable_axi(cfg_enable_axi[1]),
    .cfg_width_axi(cfg_width_axi[1]),
    .cfg_height_axi(cfg_height_axi[1]),
    .cfg_ack_pix(cfg_ack_pix[1]),
    .snap_req_axi(snap_req_axi[1]),
    .snap_ack_pix(snap_ack_pix[1]),
    .snap_posted(snap_posted[1]),
    .snap_dropped(snap_dropped[1]),
    .snap_malformed(snap_malformed[1]),
    .snap_framing(snap_framing[1]),
    .bist_req_link(bist_req_link),
    .bist_ack_pix(bist_ack_pix[1]),
    .slot_full_pix(slot_full_pix[5:3]),
    .slot_meta_pix(slot_meta_pix[3:5]),
    .slot_free_link(slot_free_link[5:3]),
    .slot_wr_en(slot_wr_en[1]),
    .slot_wr_addr(slot_wr_addr[1]),
    .slot_wr_data(slot_wr_data[1])
  );

  advb_slot u_slot_1_0 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[1][0]),
    .wr_addr(slot_wr_addr[1]),
    .wr_data(slot_wr_data[1]),
    .rd_en(rd_en[3]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[3]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_1_1 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[1][1]),
    .wr_addr(slot_wr_addr[1]),
    .wr_data(slot_wr_data[1]),
    .rd_en(rd_en[4]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[4]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_1_2 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[1][2]),
    .wr_addr(slot_wr_addr[1]),
    .wr_data(slot_wr_data[1]),
    .rd_en(rd_en[5]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[5]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  // source 2
  advb_ingest #(
    .SOURCE(2)
  ) u_ingest2 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .scan_en(scan_en),
    .pix_rgb(pix2_rgb),
    .pix_valid(pix2_valid),
    .pix_sol(pix2_sol),
    .pix_sof(pix2_sof),
    .cfg_req_axi(cfg_req_axi[2]),
    .cfg_enable_axi(cfg_enable_axi[2]),
    .cfg_width_axi(cfg_width_axi[2]),
    .cfg_height_axi(cfg_height_axi[2]),
    .cfg_ack_pix(cfg_ack_pix[2]),
    .snap_req_axi(snap_req_axi[2]),
    .snap_ack_pix(snap_ack_pix[2]),
    .snap_posted(snap_posted[2]),
    .snap_dropped(snap_dropped[2]),
    .snap_malformed(snap_malformed[2]),
    .snap_framing(snap_framing[2]),
    .bist_req_link(bist_req_link),
    .bist_ack_pix(bist_ack_pix[2]),
    .slot_full_pix(slot_full_pix[8:6]),
    .slot_meta_pix(slot_meta_pix[6:8]),
    .slot_free_link(slot_free_link[8:6]),
    .slot_wr_en(slot_wr_en[2]),
    .slot_wr_addr(slot_wr_addr[2]),
    .slot_wr_data(slot_wr_data[2])
  );

  advb_slot u_slot_2_0 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[2][0]),
    .wr_addr(slot_wr_addr[2]),
    .wr_data(slot_wr_data[2]),
    .rd_en(rd_en[6]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[6]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_2_1 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[2][1]),
    .wr_addr(slot_wr_addr[2]),
    .wr_data(slot_wr_data[2]),
    .rd_en(rd_en[7]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[7]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_2_2 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[2][2]),
    .wr_addr(slot_wr_addr[2]),
    .wr_data(slot_wr_data[2]),
    .rd_en(rd_en[8]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[8]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  // source 3
  advb_ingest #(
    .SOURCE(3)
  ) u_ingest3 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .scan_en(scan_en),
    .pix_rgb(pix3_rgb),
    .pix_valid(pix3_valid),
    .pix_sol(pix3_sol),
    .pix_sof(pix3_sof),
    .cfg_req_axi(cfg_req_axi[3]),
    .cfg_enable_axi(cfg_enable_axi[3]),
    .cfg_width_axi(cfg_width_axi[3]),
    .cfg_height_axi(cfg_height_axi[3]),
    .cfg_ack_pix(cfg_ack_pix[3]),
    .snap_req_axi(snap_req_axi[3]),
    .snap_ack_pix(snap_ack_pix[3]),
    .snap_posted(snap_posted[3]),
    .snap_dropped(snap_dropped[3]),
    .snap_malformed(snap_malformed[3]),
    .snap_framing(snap_framing[3]),
    .bist_req_link(bist_req_link),
    .bist_ack_pix(bist_ack_pix[3]),
    .slot_full_pix(slot_full_pix[11:9]),
    .slot_meta_pix(slot_meta_pix[9:11]),
    .slot_free_link(slot_free_link[11:9]),
    .slot_wr_en(slot_wr_en[3]),
    .slot_wr_addr(slot_wr_addr[3]),
    .slot_wr_data(slot_wr_data[3])
  );

  advb_slot u_slot_3_0 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[3][0]),
    .wr_addr(slot_wr_addr[3]),
    .wr_data(slot_wr_data[3]),
    .rd_en(rd_en[9]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[9]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_3_1 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[3][1]),
    .wr_addr(slot_wr_addr[3]),
    .wr_data(slot_wr_data[3]),
    .rd_en(rd_en[10]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[10]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_3_2 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[3][2]),
    .wr_addr(slot_wr_addr[3]),
    .wr_data(slot_wr_data[3]),
    .rd_en(rd_en[11]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[11]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  // source 4
  advb_ingest #(
    .SOURCE(4)
  ) u_ingest4 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .scan_en(scan_en),
    .pix_rgb(pix4_rgb),
    .pix_valid(pix4_valid),
    .pix_sol(pix4_sol),
    .pix_sof(pix4_sof),
    .cfg_req_axi(cfg_req_axi[4]),
    .cfg_enable_axi(cfg_enable_axi[4]),
    .cfg_width_axi(cfg_width_axi[4]),
    .cfg_height_axi(cfg_height_axi[4]),
    .cfg_ack_pix(cfg_ack_pix[4]),
    .snap_req_axi(snap_req_axi[4]),
    .snap_ack_pix(snap_ack_pix[4]),
    .snap_posted(snap_posted[4]),
    .snap_dropped(snap_dropped[4]),
    .snap_malformed(snap_malformed[4]),
    .snap_framing(snap_framing[4]),
    .bist_req_link(bist_req_link),
    .bist_ack_pix(bist_ack_pix[4]),
    .slot_full_pix(slot_full_pix[14:12]),
    .slot_meta_pix(slot_meta_pix[12:14]),
    .slot_free_link(slot_free_link[14:12]),
    .slot_wr_en(slot_wr_en[4]),
    .slot_wr_addr(slot_wr_addr[4]),
    .slot_wr_data(slot_wr_data[4])
  );

  advb_slot u_slot_4_0 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[4][0]),
    .wr_addr(slot_wr_addr[4]),
    .wr_data(slot_wr_data[4]),
    .rd_en(rd_en[12]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[12]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_4_1 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[4][1]),
    .wr_addr(slot_wr_addr[4]),
    .wr_data(slot_wr_data[4]),
    .rd_en(rd_en[13]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[13]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  advb_slot u_slot_4_2 (
    .clk_pix(clk_pix),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .wr_en(slot_wr_en[4][2]),
    .wr_addr(slot_wr_addr[4]),
    .wr_data(slot_wr_data[4]),
    .rd_en(rd_en[14]),
    .rd_addr(rd_addr),
    .rdata_q(slot_rdata[14]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  // link side
  advb_poster u_poster (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .slot_full_pix(slot_full_pix),
    .slot_meta_pix(slot_meta_pix),
    .slot_free_link(slot_free_link),
    .line_period_axi(line_period_axi),
    .min_idle(min_idle),
    .post_valid(post_valid),
    .post_a(post_a),
    .post_b(post_b),
    .post_ready(post_ready),
    .now(now),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .flush(flush),
    .idle(poster_idle),
    .slot_meta_link(slot_meta_link)
  );

  advb_deadline_table #(
    .TABLE_DEPTH(TABLE_DEPTH)
  ) u_table (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .scan_en(scan_en),
    .now(now),
    .insert_valid(post_valid),
    .insert_a(post_a),
    .insert_b(post_b),
    .insert_ready(post_ready),
    .pick_enable(pick_enable),
    .eligible(eligible),
    .pick_valid(pick_valid),
    .picked_a(picked_a),
    .picked_b(picked_b),
    .flush(flush),
    .occupancy(occupancy),
    .late_event(late_event)
  );

  advb_scheduler u_sched (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .share_next_axi(share_next_axi),
    .line_time_next_axi(line_time_next_axi),
    .commit_axi(commit_axi),
    .commit_refused(commit_refused),
    .share_now(share_now),
    .line_time_now(line_time_now),
    .active_width_axi(active_width_axi),
    .min_idle(min_idle),
    .eligible(eligible),
    .pick_enable(pick_enable),
    .pick_valid(pick_valid),
    .picked_a(picked_a),
    .picked_b(picked_b),
    .fb_request(fb_request),
    .fb_grant(fb_grant),
    .fb_frame(fb_frame),
    .bist_hold(bist_req_link),
    .credit(credit)
  );

  advb_frame_builder u_fb (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .link_enable(link_enable),
    .min_idle(min_idle),
    .d_id(d_id),
    .s_id(s_id),
    .request(fb_request),
    .grant(fb_grant),
    .frame(fb_frame),
    .slot_meta_link(slot_meta_link),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_select(rd_select),
    .rd_data(rd_data),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .idle(fb_idle),
    .pcs_txd(pcs_txd),
    .pcs_txk(pcs_txk)
  );

  advb_readmux u_rdmux (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .slot_rdata(slot_rdata),
    .rd_select(rd_select),
    .rd_data(rd_data)
  );

  // register access
  advb_axil u_axil (
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .scan_en(scan_en),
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
    .s_axi_rready(s_axi_rready),
    .reg_wr_en(reg_wr_en),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .reg_wr_strb(reg_wr_strb),
    .reg_rd_en(reg_rd_en),
    .reg_rd_addr(reg_rd_addr),
    .reg_rd_data(reg_rd_data)
  );

  advb_csr u_csr (
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .scan_en(scan_en),
    .reg_wr_en(reg_wr_en),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .reg_wr_strb(reg_wr_strb),
    .reg_rd_en(reg_rd_en),
    .reg_rd_addr(reg_rd_addr),
    .reg_rd_data(reg_rd_data),
    .link_enable(link_enable),
    .min_idle(min_idle),
    .line_time_next_axi(line_time_next_axi),
    .share_next_axi(share_next_axi),
    .line_period_axi(line_period_axi),
    .active_width_axi(active_width_axi),
    .d_id(d_id),
    .s_id(s_id),
    .commit_axi(commit_axi),
    .commit_refused(commit_refused),
    .share_now(share_now),
    .line_time_now(line_time_now),
    .eligible(eligible),
    .credit(credit),
    .occupancy(occupancy),
    .late_event(late_event),
    .cfg_req_axi(cfg_req_axi),
    .cfg_enable_axi(cfg_enable_axi),
    .cfg_width_axi(cfg_width_axi),
    .cfg_height_axi(cfg_height_axi),
    .cfg_ack_pix(cfg_ack_pix),
    .snap_req_axi(snap_req_axi),
    .snap_ack_pix(snap_ack_pix),
    .snap_posted(snap_posted),
    .snap_dropped(snap_dropped),
    .snap_malformed(snap_malformed),
    .snap_framing(snap_framing),
    .bist_start_axi(bist_start_axi),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_map(bist_fail_map),
    .bist_fail_addr(bist_fail_addr),
    .bist_fail_macro(bist_fail_macro)
  );

  // memory BIST
  advb_mbist u_mbist (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .bist_start(bist_start_axi),
    .bist_req_link(bist_req_link),
    .bist_ack_pix(bist_ack_pix),
    .fb_idle(fb_idle),
    .poster_idle(poster_idle),
    .flush(flush),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr),
    .slot_rdata(slot_rdata),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_map(bist_fail_map),
    .fail_addr(bist_fail_addr),
    .fail_macro(bist_fail_macro)
  );

endmodule
