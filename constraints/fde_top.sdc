# Four-beam pre-equalizer top, modes func and shift (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# The speed grade's figures (constraints/grade_*.sdc) must be read first
foreach name {clk_period crossing_bound partition_port_budget} {
  if {![info exists ::$name]} {
    error "$name is not set: read a speed grade's constraints (constraints/grade_*.sdc) before these"
  }
}

# Sample clock and fabric clock, both at 100 MHz while scan shifts
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
} else {
  create_clock -name clk -period $::clk_period [get_ports clk]
  create_clock -name hclk -period 2000 [get_ports hclk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Clock pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]

# South edge: router and loop-back switch
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bin* lpbk_valid lpbk_i* lpbk_q*}]
set_load 5 [get_ports {bout* lpbk_sel*}]

# North edge: fabric, resets and scan
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n hresetn scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs
set_load 10 $ahb_outputs
set_load 10 [get_ports scan_out*]

if {$mode eq "shift"} {
  # Scan shift, with the test mode held on
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional mode, scan idle
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set hclk_at [at_mean_arrival hclk]

# Beam streams, against the abutting router
set_input_delay {*}$clk_at -max 350 [get_ports bin*]
set_input_delay {*}$clk_at -min 0 [get_ports bin*]
set_output_delay {*}$clk_at -max 350 [get_ports bout*]
set_output_delay {*}$clk_at -min 0 [get_ports bout*]

# Loop-back capture and its beam select
set_input_delay {*}$clk_at -max 500 [get_ports {lpbk_valid lpbk_i* lpbk_q*}]
set_input_delay {*}$clk_at -min 0 [get_ports {lpbk_valid lpbk_i* lpbk_q*}]
set_output_delay {*}$clk_at -max 500 [get_ports lpbk_sel*]
set_output_delay {*}$clk_at -min 0 [get_ports lpbk_sel*]

# AHB-Lite
set_input_delay {*}$hclk_at -max 900 $ahb_inputs
set_input_delay {*}$hclk_at -min 0 $ahb_inputs
set_output_delay {*}$hclk_at -max 900 $ahb_outputs
set_output_delay {*}$hclk_at -min 0 $ahb_outputs

# Scan chains in the order of the package: beams, adaptation, the top's own on
# clk, and last the one on hclk
set hclk_chain 43
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend clk_scan_in [format {scan_in[%d]} $chain]
  lappend clk_scan_out [format {scan_out[%d]} $chain]
}
set hclk_scan_in [format {scan_in[%d]} $hclk_chain]
set hclk_scan_out [format {scan_out[%d]} $hclk_chain]
if {$mode eq "shift"} {
  set scan_budget 3000
} else {
  set scan_budget 300
}
set_input_delay {*}$clk_at -max $scan_budget [get_ports $clk_scan_in]
set_input_delay {*}$clk_at -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_at -max $scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$clk_at -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$hclk_at -max $scan_budget [get_ports $hclk_scan_in]
set_input_delay {*}$hclk_at -min 0 [get_ports $hclk_scan_in]
set_output_delay {*}$hclk_at -max $scan_budget [get_ports $hclk_scan_out]
set_output_delay {*}$hclk_at -min 0 [get_ports $hclk_scan_out]

if {$mode eq "shift"} {
  # The enable reaches the flops of both clocks
  set_input_delay {*}$clk_at -max 3000 [get_ports scan_en]
  set_input_delay {*}$clk_at -min 0 [get_ports scan_en]
  set_input_delay {*}$hclk_at -add_delay -max 3000 [get_ports scan_en]
  set_input_delay {*}$hclk_at -add_delay -min 0 [get_ports scan_en]

  # The enable is budgeted against each chain's own clock. Against the other
  # clock it keeps a bound, but of one shift period: the crossing bound of one
  # sample period below would not hold a 3 ns input delay.
  set_max_delay -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk] 10000
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk] 10000
}

# rst_n and hresetn are asynchronous and reach only the reset synchronizers.
# Their delay is bounded to one sample clock period (the grade's crossing bound) so that assertion reaches
# every synchronizer within a cycle; release is timed inside the synchronizers.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] $::crossing_bound
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Register writes and status cross between hclk and clk by a four-phase
# handshake with held data and two-flop synchronizers. The held data and the
# request are bounded to one sample clock period (the grade's crossing bound), well inside the two
# synchronizer cycles before the data is used. In func the two clocks are unrelated, so hold
# between them has no meaning. In shift both run at 10 ns on one waveform, and the bound is
# tighter than the cycle; hold between them is not timed because a scan capture pulses clk and
# hclk in separate cycles, or masks the 44 clk and 35 hclk registers that capture across the
# crossing, as the integration notes (Scan) require of the chip's test program. scan_en's pairs
# across the clocks need no hold check either, since its input delay on each clock checks it
# against each register's own clock.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $::crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $::crossing_bound
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
