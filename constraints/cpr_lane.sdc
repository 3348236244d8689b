# Lane partition constraints

# Select the mode
# Sign-off names the mode. The layout flow reads the file without one and
# leaves scan_en and mbist_enable free, so that one run repairs all four modes.
set lane_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
}

# Core clock
set core_period 709.0
if {$lane_mode eq "shift"} {
  set core_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the frame macros, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Mode settings
switch -- $lane_mode {
  func {
    # Hold shift off for mission traffic
    set_case_analysis 0 [get_ports scan_en]
    # Keep the frame buffer with the lane, the collar off
    set_case_analysis 0 [get_ports mbist_enable]
  }
  capture {
    # Hold shift off for launch-on-capture; the collar stays free
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # Hold shift off while the collar runs
    set_case_analysis 0 [get_ports scan_en]
    # Give the frame buffer to the collar
    set_case_analysis 1 [get_ports mbist_enable]
  }
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 50.0 [get_ports out_*]
set_load 5.0 [get_ports {stat_* mbist_fail* scan_out*}]

# Port budgets
# The top takes 70% of the period at every port, counted from the mean
# clock arrival at the lane registers.
set port_budget 500.0
if {$lane_mode eq "shift"} {
  set port_budget 7000.0
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West inputs
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

# East outputs
set lane_outputs [all_outputs]
set_output_delay {*}$outside -max $port_budget $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# Scan enable in the layout flow
if {$lane_mode eq "flow"} {
  # Drop setup from scan_en in the flow's own mode, keep hold
  # scan_en switches only in shift, at 10 ns, and capture holds it low, so
  # its tree to every scan flop need not meet the core period. Sign-off's
  # shift mode times its setup.
  set_false_path -setup -from [get_ports scan_en]
}
