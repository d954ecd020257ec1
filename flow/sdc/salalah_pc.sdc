# Salalah-PC constraints for the func and shift modes, in ps and fF

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not '$mode'"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 5000
  set hclk_period 5000
} else {
  set clk_period 1000
  set hclk_period 2500
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode pins
if {$mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}
# Sign-off sets SIGNOFF_MODE and holds scan_en. The flow leaves it free,
# because a net held constant gets no buffers, and scan_en reaches every scan
# flop and clock gate.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # In shift every scan flop takes SI and every clock gate is forced open, in func they capture D.
  set_case_analysis $test_value [get_ports scan_en]
}
# In the flow scan_en is timed as a clk input, and its input delay already
# counts the mean clk arrival. The crossing bound to hclk below ignores clock
# latency, so the hclk chain's enable pins would fail it by that latency.
# Sign-off holds scan_en in both modes and never sees this path.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
}
# test_mode bypasses the reset synchroniser in shift, because the tester drives rst_n there.
set_case_analysis $test_value [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they get twice the derate.
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# Beamformer input, clk
set beamformer_inputs [get_ports {bf_data[*] bf_valid bf_start}]
set_input_delay {*}$clk_arrival -max 450 $beamformer_inputs
set_input_delay {*}$clk_arrival -min 0 $beamformer_inputs

# Output stream, clk
set_input_delay {*}$clk_arrival -max 650 [get_ports out_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports out_ready]

set stream_outputs [get_ports {out_data[*] out_valid out_first out_last}]
set_output_delay {*}$clk_arrival -max 650 $stream_outputs
set_output_delay {*}$clk_arrival -min 0 $stream_outputs

# AHB-Lite and interrupt, hclk
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] hresetn}]
set_input_delay {*}$hclk_arrival -max 1250 $ahb_inputs
set_input_delay {*}$hclk_arrival -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$hclk_arrival -max 1250 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 6 shift on clk and chain 7 on hclk. The tester gets 40% of the
# period at each end, in both modes.
set clk_scan_budget [expr {0.4 * $clk_period}]
set hclk_scan_budget [expr {0.4 * $hclk_period}]

set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_input_delay {*}$clk_arrival -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs

set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_arrival -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs

set_input_delay {*}$hclk_arrival -max $hclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_arrival -max $hclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[7]}]

# Core reset
# rst_n is asynchronous to clk. In func it reaches only the first stage of the
# reset synchroniser, and in shift every core register through the test_mode
# bypass. The input delay of zero only gives the timer a start point, and the
# bound of one clk period below replaces the clk requirement.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
# Asynchronous input, bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Hold means nothing for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The two clocks are asynchronous. Each crossing is a synchroniser, or payload
# that holds still until a synchronised request or acknowledge samples it. The
# setup side keeps a bound of one clk period, so that the bits of a payload
# arrive within one cycle of each other.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# Hold between asynchronous clocks means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Same bound from hclk to clk.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
