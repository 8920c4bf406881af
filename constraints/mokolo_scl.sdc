# modes: func (default) and shift, chosen by SDC_MODE or by sign-off's SIGNOFF_MODE
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift}} {
  error "mokolo_scl.sdc: unknown mode $sdc_mode"
}

# the layout flow sets SDC_SCAN_EN_FREE so that shift paths get hold repair
set scan_en_free [expr {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)}]

# clocks
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
  set ring_period 10000.0
} else {
  set clk_period 735.3
  set ring_period 5000.0
}
# another clk period can be tried in functional use with SDC_CLK_PERIOD (ps). The port budgets and the bounds
# of the reset and crossing paths follow it, and the uncertainty stays.
if {$sdc_mode eq "func" && [info exists ::env(SDC_CLK_PERIOD)]} {
  set clk_period $::env(SDC_CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {$sdc_mode eq "shift"} {
  set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
  set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
} else {
  set_clock_uncertainty -setup 22 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  set_clock_uncertainty -setup 150 [get_clocks ring_clk]
  set_clock_uncertainty -hold 8 [get_clocks ring_clk]
}

# test controls
if {$sdc_mode eq "shift"} {
  # in shift the resets come from the pins, not from the synchronizers
  set_case_analysis 1 [get_ports scan_mode]
  # in shift every scan flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional use holds scan_mode low, so the reset synchronizers drive the resets
  set_case_analysis 0 [get_ports scan_mode]
  if {!$scan_en_free} {
    # functional use holds scan_en low, so the flops take their functional inputs
    set_case_analysis 0 [get_ports scan_en]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set ring_ref [at_mean_arrival ring_clk]

set clk_in [expr {0.4 * $clk_period}]
set clk_out [expr {0.5 * $clk_period}]
if {$sdc_mode eq "shift"} {
  set ring_in [expr {0.4 * $ring_period}]
  set ring_out [expr {0.5 * $ring_period}]
} else {
  set ring_in 2500.0
  set ring_out 2500.0
}

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_kind[*] ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_kind[*] ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_ref -max $ring_in $ring_inputs
set_input_delay {*}$ring_ref -min 0 $ring_inputs
set_output_delay {*}$ring_ref -max $ring_out $ring_outputs
set_output_delay {*}$ring_ref -min 0 $ring_outputs

# pixel stream
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
set_input_delay {*}$clk_ref -max $clk_in $stream_inputs
set_input_delay {*}$clk_ref -min 0 $stream_inputs
set_output_delay {*}$clk_ref -max $clk_out [get_ports s_axis_tready]
set_output_delay {*}$clk_ref -min 0 [get_ports s_axis_tready]

# write master
set write_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]}]
set write_outputs [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*]
  m_axi_awburst[*] m_axi_awcache[*] m_axi_awprot[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast
  m_axi_bready}]
set_input_delay {*}$clk_ref -max $clk_in $write_inputs
set_input_delay {*}$clk_ref -min 0 $write_inputs
set_output_delay {*}$clk_ref -max $clk_out $write_outputs
set_output_delay {*}$clk_ref -min 0 $write_outputs

# scan, chain 15 on the ring clock
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_ref -max $clk_in $core_scan_inputs
set_input_delay {*}$clk_ref -min 0 $core_scan_inputs
set_output_delay {*}$clk_ref -max $clk_out $core_scan_outputs
set_output_delay {*}$clk_ref -min 0 $core_scan_outputs
set_input_delay {*}$ring_ref -max [expr {0.4 * $ring_period}] [get_ports {scan_in[15]}]
set_output_delay {*}$ring_ref -max [expr {0.5 * $ring_period}] [get_ports {scan_out[15]}]
set_input_delay {*}$ring_ref -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_ref -min 0 [get_ports {scan_out[15]}]
if {$sdc_mode eq "func" && $scan_en_free} {
  # scan_en is free in the layout only so that the shift paths get hold repair; it switches only in
  # shift, at 10 ns, so its setup is bounded by two clk periods here, into either clock domain
  set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports scan_en]
}

# resets: asynchronous, so counted from the clock source rather than from the tree
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# rst_n is asserted asynchronously; bound its paths by one clk period and leave hold to the synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted asynchronously; bound its paths by one ring_clk period and leave hold to the synchronizer
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings
# clk and ring_clk are asynchronous and meet only in the crossing FIFOs and the carried resets,
# whose synchronizers take the metastability: each direction is bounded by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# a reset pin's assertion passes through its synchronizer's clear into the other domain's carried reset
# synchronizer, a crossing like the others, so it is bounded by one clk period too, ahead of the pin's own bound
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
