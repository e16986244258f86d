# Aardwolf-ADVB scan shift mode

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clk_link
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 1.200 [get_clocks clk_link]
set_clock_uncertainty -hold 0.050 [get_clocks clk_link]

# clk_axi
# The tester drives clk_link and clk_axi from one 25 MHz clock in phase, so clk_axi follows clk_link undivided.
create_generated_clock -name clk_axi -source [get_ports clk_link] -divide_by 1 [get_ports clk_axi]
set_clock_uncertainty -setup 1.200 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.050 [get_clocks clk_axi]

# clk_pix
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 1.200 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.050 [get_clocks clk_pix]

# clk_pix crossings
# clk_pix is taken to have no fixed phase to clk_link or clk_axi here too. Every path between them ends on a
# synchroniser's first stage (stage1_q) or on data that is held stable while its qualifier crosses, and no
# scan chain crosses. Each is bounded by one shift period, clock latency aside, and has no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_pix] -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_link] -to [get_clocks clk_pix]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_pix] -to [get_clocks clk_axi]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_axi] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_pix]

# Test controls
# The tester holds test_mode and scan_en high while it shifts the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port groups
set pixel_inputs [get_ports pix*]
set pcs_outputs [get_ports {pcs_txd* pcs_txk*}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set test_outputs [get_ports scan_out*]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_link clk_pix clk_axi}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

# Loads (pF)
set_load 0.010 $pcs_outputs
set_load 0.020 $axi_outputs
set_load 0.020 $test_outputs

# Port budget helper
# The sign-off tool defines at_mean_arrival before it reads constraints.
# Other tools read its helper file from the path in SIGNOFF_SDC_HELPER.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
}

# Pixel inputs
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 10.3 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# PCS outputs
set outside [at_mean_arrival clk_link]
set_output_delay {*}$outside -max 10.3 $pcs_outputs
set_output_delay {*}$outside -min 0.0 $pcs_outputs

# AXI4-Lite slave
set outside [at_mean_arrival clk_axi]
set_input_delay {*}$outside -max 10.3 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 10.3 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Reset
# The reset bypass reaches registers of every clock, so rst_n is timed against all three.
foreach clock {clk_link clk_pix clk_axi} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -add_delay -max 10.3 [get_ports rst_n]
    set_input_delay {*}$outside -add_delay -min 0.0 [get_ports rst_n]
}

# Scan ports
# Chains 0 to 2 shift on clk_pix, 3 to 6 on clk_link and 7 on clk_axi.
foreach {clock first last} {clk_pix 0 2 clk_link 3 6 clk_axi 7 7} {
    set outside [at_mean_arrival $clock]
    for {set index $first} {$index <= $last} {incr index} {
        set_input_delay {*}$outside -max 10.3 [get_ports scan_in\[$index\]]
        set_input_delay {*}$outside -min 0.0 [get_ports scan_in\[$index\]]
        set_output_delay {*}$outside -max 10.3 [get_ports scan_out\[$index\]]
        set_output_delay {*}$outside -min 0.0 [get_ports scan_out\[$index\]]
    }
}
