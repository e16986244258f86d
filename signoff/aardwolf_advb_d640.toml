# Aardwolf-ADVB-640 sign-off configuration: the derivative with 512-word line slots
include = "signoff/aardwolf_advb_d640.limits.toml"
design = "d640/design.json"
patience = 3

# the level's layout under judgement
# The power workload is the peak one; -D power_mode=bist -D power_workload=test=mbist -D power_from=bist_from_ns
# -D power_to=bist_to_ns gives the at-speed BIST case, which is reported as information.
[vars]
layout = "build/d640/final/aardwolf_advb"
power_mode = "func"
power_workload = "test=sustained"
power_from = "power_from_ns"
power_to = "power_to_ns"

[files]
synth = "build/d640/flow/synth/aardwolf_advb.synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/aardwolf_advb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aardwolf_advb.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aardwolf_advb.bist.sdc"]

[power]
mode = "$power_mode"
workload = "$power_workload"
# the window in which the link carries lines back to back, as the sustained run prints it
from_ns = "$power_from"
to_ns = "$power_to"

# scan is stitched after global placement; the chains' ports are in the RTL, tied low there
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"

# Crossings between clk_pix and clk_link/clk_axi (clk_axi counts as clk_link, its master)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_reset_*.u_sync.stage1_q", "u_clkrst.u_reset_*.u_sync.stage2_q"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchroniser in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest*.full_q", "u_poster.free_q", "u_csr.g_source[*].cfg_req_q", "u_ingest*.cfg_ack_q", "u_csr.g_source[*].snap_req_q", "u_ingest*.snap_ack_q", "u_mbist.req_q", "u_ingest*.bist_ack_q"]
reason = "four-phase flags: slot full and free, configuration request and acknowledge, counter snapshot request and acknowledge, BIST request and acknowledge; each enters a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ingest*.g_meta[*].meta_q"]
to = ["u_poster.meta_q"]
reason = "line metadata is held while the slot's full flag is high and is loaded only after the synchronised flag rose"

[[crossing]]
scheme = "qualified"
from = ["u_csr.g_source[*].cfg_enable_q", "u_csr.g_source[*].cfg_groups_q", "u_csr.g_source[*].cfg_height_q"]
to = ["u_ingest*.pend_enable_q", "u_ingest*.pend_width_q", "u_ingest*.pend_height_q"]
reason = "pixel-side configuration is held while the request is high and is loaded only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ingest*.snap_posted", "u_ingest*.snap_dropped", "u_ingest*.snap_malformed", "u_ingest*.snap_framing"]
to = ["u_csr.g_source[*].posted_q", "u_csr.g_source[*].dropped_q", "u_csr.g_source[*].malformed_q", "u_csr.g_source[*].framing_q"]
reason = "counter snapshots are held while the acknowledge is high and are loaded only after the synchronised acknowledge"

# Ports that the specification makes constant or leaves unread
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY: unmapped reads return 0 and unmapped writes are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word aligned, so address bits 1:0 are ignored; no register has a writable field in bits 31:24, so that byte and its strobe are unread"
