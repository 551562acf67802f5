# Adaptation partition, modes func and shift (ps, fF)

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

# Sample clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $::clk_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Arrival of the top's tree at this clock pin, as measured on the routed top
set_clock_latency -source 160 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Drivers and loads of the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

if {$mode eq "func"} {
  # Functional mode, scan idle
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]

# Every port is registered just inside the block, so the top takes the grade's
# partition budget of an input's cycle and of an output's
set inputs [get_ports {rst_n frm_* cfg_* err_* ch_* sp_data*}]
set outputs [get_ports {sp_rd sp_beam* sp_addr* wt_* sts_*}]
set_input_delay {*}$clock_at -max $::partition_port_budget $inputs
set_input_delay {*}$clock_at -min 0 $inputs
set_output_delay {*}$clock_at -max $::partition_port_budget $outputs
set_output_delay {*}$clock_at -min 0 $outputs

# Scan chains, 4 ns of each cycle outside while they shift and the data budget
# otherwise
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_en scan_in*}]
  set scan_input_budget 4000
  set scan_output_budget 4000
} else {
  set scan_inputs [get_ports scan_in*]
  set scan_input_budget $::partition_port_budget
  set scan_output_budget $::partition_port_budget
}
set_input_delay {*}$clock_at -max $scan_input_budget $scan_inputs
set_input_delay {*}$clock_at -min 0 $scan_inputs
set_output_delay {*}$clock_at -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$clock_at -min 0 [get_ports scan_out*]
