# Aardwolf-ADVB-640 sign-off limits (derivative aardwolf_advb_d640): the specification's part. The requirements'
# limits stand, with the derivative's 640-pixel line figure, its area ceiling and release 1.2's power ceiling.
# Modes: func, shift (scan shift), bist (at-speed memory BIST). Clocks: clk_link, clk_pix, clk_axi (clk_link / 2, a port).
kind = "block"
kit = "ihp-sg13g2"
# Planned size 30,000 instances, as release 1.3; this is the ceiling, twice the estimate.
cells = 60000

[limits]
# Requirement 12: static drop at most 2% per rail at 1.25 x peak power.
# Static drop is linear in current, so 2% at 1.25 x is 1.6% at the peak workload's own power, which signoff simulates.
ir_drop_pct = 1.6

[routing]
# Requirement 12: signal routing on Metal1 to Metal5; the grid uses Metal5 and TopMetal1, the supply taps TopMetal2.
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks. The first entry that matches a clock and mode binds. Setup uncertainty is 3% of each period, hold 50 ps.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "bist"]
period_ns = 9.411
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = ["clk_pix"]
modes = ["func", "bist"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "bist"]
period_ns = 18.822
uncertainty_ns = [0.05, 0.565]

# Ports. The first entry that matches a port, mode and key binds.
[[timing.port]]
name = ["clk_link", "clk_pix", "clk_axi"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["pix*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.4]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["pcs_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.3]
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.3]
output_ns = [0.0, 10.3]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan shift: test pins sit on the south edge with the AXI pins and take their budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.3]
output_ns = [0.0, 10.3]

# Drivers and loads for every other port and mode.
[[timing.port]]
name = ["s_axi_*", "scan_out*"]
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# Derivative: a 640-pixel line leaves as two frames within 544 link cycles: 480 payload words, 2 x 9 framing words,
# 22 container-header words and 2 x MIN_IDLE at 12, the rule that gives requirement 5's 1,024 cycles for 1,280 pixels.
# The bench prints 'FIGURE line_cycles N' for 640-pixel lines in its sustained run, which keeps MIN_IDLE at its
# reset value of 6. At MIN_IDLE 12 each of the two frames is followed by 6 more idles, so the longest line is the
# printed figure plus 12.
[[goal]]
figure = "bench_line_cycles"
max = 544

[[goal]]
figure = "line_cycles_min_idle_12"
value = "bench_line_cycles + 12"
max = 544

# Derivative: the outline fixed at its RTL freeze, a 3:2 box of 3,468 x 2,312 um with its northeast quarter notched,
# from its measured cell area at 52% utilisation of the L core (release 1.4).
[[goal]]
figure = "die_area_um2"
min = 8018016
max = 8018016

# Release 1.2's power target carries over: 15% under release 1.1's 26.94 mW by the sign-off command's own
# analysis (power_mw, test=sustained, typical corner).
[[goal]]
figure = "power_mw"
max = 22.9
