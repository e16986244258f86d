# Aardwolf-ADVB functional mode

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clk_link
create_clock -name clk_link -period 9.411 [get_ports clk_link]
set_clock_uncertainty -setup 0.283 [get_clocks clk_link]
set_clock_uncertainty -hold 0.050 [get_clocks clk_link]

# clk_axi
# The chip's clock unit divides clk_link by 2 and sends the same net to this port and to the AXI fabric.
# Declaring clk_axi generated from clk_link keeps their phase, so paths between the two are timed.
create_generated_clock -name clk_axi -source [get_ports clk_link] -divide_by 2 [get_ports clk_axi]
set_clock_uncertainty -setup 0.565 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.050 [get_clocks clk_axi]

# Offset between the clk_link and clk_axi ports
# The two ports may arrive up to 0.3 ns apart. Paths between them carry that on top of the capture clock's margin.
set_clock_uncertainty -setup 0.865 -from [get_clocks clk_link] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.583 -from [get_clocks clk_axi] -to [get_clocks clk_link]
set_clock_uncertainty -hold 0.350 -from [get_clocks clk_link] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 0.350 -from [get_clocks clk_axi] -to [get_clocks clk_link]

# clk_pix
create_clock -name clk_pix -period 13.468 [get_ports clk_pix]
set_clock_uncertainty -setup 0.405 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.050 [get_clocks clk_pix]

# clk_pix crossings
# clk_pix has no fixed phase to clk_link or clk_axi. Every path between them ends on a synchroniser's first
# stage (stage1_q) or on data that is held stable while its qualifier crosses, so only its delay matters.
# Each is bounded by the shorter period of its two clocks, clock latency aside, and has no hold check.
set_max_delay -ignore_clock_latency 9.411 -from [get_clocks clk_pix] -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency 9.411 -from [get_clocks clk_link] -to [get_clocks clk_pix]
set_max_delay -ignore_clock_latency 13.468 -from [get_clocks clk_pix] -to [get_clocks clk_axi]
set_max_delay -ignore_clock_latency 13.468 -from [get_clocks clk_axi] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_pix]

# Test controls
# The chip holds test_mode and scan_en low in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port groups
set pixel_inputs [get_ports pix*]
set pcs_outputs [get_ports {pcs_txd* pcs_txk*}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_link clk_pix clk_axi}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

# Loads (pF)
set_load 0.010 $pcs_outputs
set_load 0.020 $axi_outputs
set_load 0.020 [get_ports scan_out*]

# Port budget helper
# The sign-off tool defines at_mean_arrival before it reads constraints.
# Other tools read its helper file from the path in SIGNOFF_SDC_HELPER.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
}

# Pixel inputs
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 5.4 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# PCS outputs
set outside [at_mean_arrival clk_link]
set_output_delay {*}$outside -max 3.3 $pcs_outputs
set_output_delay {*}$outside -min 0.0 $pcs_outputs

# AXI4-Lite slave
set outside [at_mean_arrival clk_axi]
set_input_delay {*}$outside -max 10.3 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 10.3 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Reset
# rst_n is asserted asynchronously and released through a two-stage synchroniser in each clock.
# Its delay to the synchronisers is bounded by one clk_link period, and it has no hold check.
set_max_delay -ignore_clock_latency 9.411 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan inputs
# Chains 0 to 2 shift on clk_pix, 3 to 6 on clk_link and 7 on clk_axi, so each scan_in is timed on its chain's clock.
set scan_inputs [get_ports scan_in*]
foreach {clock first last} {clk_pix 0 2 clk_link 3 6 clk_axi 7 7} {
    set outside [at_mean_arrival $clock]
    for {set index $first} {$index <= $last} {incr index} {
        set_input_delay {*}$outside -max 10.3 [get_ports scan_in\[$index\]]
        set_input_delay {*}$outside -min 0.0 [get_ports scan_in\[$index\]]
    }
}

# scan_in reaches only the scan data pins of each chain's first register, which scan_en = 0 deselects.
set_false_path -from $scan_inputs
