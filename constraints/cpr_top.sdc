# Top level constraints

# Select the mode
# Sign-off names the mode. The layout flow reads the file without one, times
# the ring node at the core period and leaves scan_en and the MBIST select
# free, so that one run repairs every mode.
set top_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
}
set ring_on_core [expr {$top_mode in {shift capture}}]

# Core clock
set core_period 709.0
if {$top_mode eq "shift"} {
  set core_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Ring clock
# In scan mode the clock mux hands the ring node to core_clk, so shift and
# capture have no ring clock. The flow runs it at the core period, because
# the node must also meet capture.
if {!$ring_on_core} {
  set ring_period 8000.0
  if {$top_mode eq "flow"} {
    set ring_period $core_period
  }
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}

# Ring clock mux
# Synthesis builds the mux from a complex gate, and with scan_mode at 0 the
# timer still passes core_clk through it. While the ring clock runs, every
# input of the gate but ring_clk is therefore disabled.
# The walk passes the clock buffer beside the port to reach the gate.
if {!$ring_on_core} {
  set ring_pins [get_pins -quiet -of_objects [get_nets ring_clk] -filter "direction == input"]
  while {[llength $ring_pins] == 1} {
    set cell [get_cells -of_objects $ring_pins]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} break
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set ring_pins [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  }
  set ring_names [lmap pin $ring_pins {get_full_name $pin}]
  foreach mux [lsort -unique [lmap pin $ring_pins {get_full_name [get_cells -of_objects $pin]}]] {
    foreach other [get_pins -of_objects [get_cells $mux] -filter "direction == input"] {
      if {[get_full_name $other] ni $ring_names} {
        set_disable_timing $other
      }
    }
  }
}

# Test clock
create_clock -name jtag_tck -period 20000.0 [get_ports jtag_tck]

# Clock uncertainty
set_clock_uncertainty -setup 21.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on views that are typical only
# The deskew register files have a typical view alone, and so do the lanes'
# frame macros, which stand behind every arc of the lane's view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
# Timed flat, with each lane's netlist under its instance, the derate goes
# on the frame macros alone, as in the lane's own constraints. The lanes are
# flat where no library of the lane's timing views is loaded, so that flat
# timing never queries a hierarchical instance or a missing view.
set lanes_flat [expr {![llength [get_libs -quiet cpr_lane_*]]}]
if {$lanes_flat} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
} else {
  set lane_cells [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
  set_timing_derate -early 0.90 -cell_delay $lane_cells
  set_timing_derate -late 1.10 -cell_delay $lane_cells
}

# MBIST select registers
# The controller's lane and deskew enables and each collar's registered copy
# decide who owns the macros. They are flip-flops, so the mode is held at
# their outputs, and an output QN holds the inverse.
set select_true {}
set select_inverted {}
foreach pattern {u_mbist_controller*lane_enable* u_mbist_controller*deskew_enable* u_deskew*u_mbist*active*} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == output"] {
    if {[string match */QN [get_full_name $pin]]} {
      lappend select_inverted $pin
    } else {
      lappend select_true $pin
    }
  }
}

proc hold_mbist_select {value true_pins inverted_pins} {
  if {[llength $true_pins]} {
    set_case_analysis $value $true_pins
  }
  if {[llength $inverted_pins]} {
    set_case_analysis [expr {1 - $value}] $inverted_pins
  }
}

# Mode settings
switch -- $top_mode {
  func {
    # Hold mission traffic with scan off and the macros with their owners
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    hold_mbist_select 0 $select_true $select_inverted
  }
  shift {
    # Shift the chains with the ring node on core_clk and ring_clk still
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports ring_clk]
  }
  capture {
    # Launch and capture at speed with shift off and ring_clk still
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports ring_clk]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # Give every macro to the MBIST controller
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    hold_mbist_select 1 $select_true $select_inverted
  }
  tap {
    # Time the TAP beside mission traffic
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  flow {
    # Keep the ring node on its own clock
    set_case_analysis 0 [get_ports scan_mode]
  }
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets
# Each budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tck_outside [at_mean_arrival jtag_tck]
set lane_ports [get_ports {lane_data* lane_valid*}]
set fec_ports [get_ports {fec_data* fec_valid fec_frame}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# Lane inputs
set lane_budget 355.0
if {$top_mode eq "shift"} {
  set lane_budget [expr {0.50 * $core_period}]
}
set_input_delay {*}$core_outside -max $lane_budget $lane_ports
set_input_delay {*}$core_outside -min 0.0 $lane_ports

# FEC outputs
set fec_budget 284.0
if {$top_mode eq "shift"} {
  set fec_budget [expr {0.40 * $core_period}]
}
set_output_delay {*}$core_outside -max $fec_budget $fec_ports
set_output_delay {*}$core_outside -min 0.0 $fec_ports

# Ring ports
# On core_clk the tester drives the ring pins as it drives the lane pins.
if {$ring_on_core} {
  set ring_outside $core_outside
  set ring_input_budget $lane_budget
  set ring_output_budget $fec_budget
} elseif {$top_mode eq "flow"} {
  set ring_outside [at_mean_arrival ring_clk]
  set ring_input_budget 355.0
  set ring_output_budget 284.0
} else {
  set ring_outside [at_mean_arrival ring_clk]
  set ring_input_budget 3600.0
  set ring_output_budget 3600.0
}
set_input_delay {*}$ring_outside -max $ring_input_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_output_budget $ring_outputs

# Hold the ring outputs further in the routed repair
# Flat timing takes the port reference from the lanes' registers too, which
# left the ring outputs 1.6 ps short of hold at FF in scan mode (run top-32)
# where the top alone passed, so the layout flow may ask for more.
set ring_output_hold 0.0
if {$ring_on_core && [info exists ::env(TOP_RING_OUTPUT_HOLD)]} {
  set ring_output_hold [expr {-$::env(TOP_RING_OUTPUT_HOLD)}]
}
set_output_delay {*}$ring_outside -min $ring_output_hold $ring_outputs

# JTAG ports
# jtag_trst_n has the same budget, so its recovery and removal at the TAP's
# clear pins are timed against TCK. At the flops on the falling edge this
# leaves its recovery 1 ns.
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$tck_outside -max 9000.0 $jtag_inputs
set_input_delay {*}$tck_outside -min 0.0 $jtag_inputs

# TDO and its enable
# Both leave a flop on the falling edge of TCK, while their budget counts
# from the rising edge, so the top keeps the 1 ns from the falling edge to
# 9 ns before the next rising edge.
set jtag_outputs [get_ports {jtag_tdo jtag_tdo_enable}]
set_output_delay {*}$tck_outside -max 9000.0 $jtag_outputs
set_output_delay {*}$tck_outside -min 0.0 $jtag_outputs

# Scan ports
set scan_budget [expr {0.45 * $core_period}]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
if {$top_mode eq "flow"} {
  # Leave scan setup to shift, at fourteen times the period
  # The flow still repairs hold on the chains and on scan_en.
  set_false_path -setup -from [get_ports {scan_in* scan_en}]
  set_false_path -setup -to $scan_outputs
}

# Chains outside shift
# Every mode but shift holds scan_en at 0, so each scan flop takes D and no
# value on a chain is sampled. A lockup latch launches on the falling edge
# into a lane's segment, which no single core period could hold, and where a
# chain passes between the ring and core clocks its link would count as a
# crossing. Sign-off's modes therefore drop the checks of the scan flops' SI
# pins, of the lockup latches' D pins and of the lanes' scan inputs, and hold
# the scan outputs to the shift period. The layout flow instead bounds every
# link by the shift period, so that it repairs their hold and leaves their
# setup to shift. Timed flat, the lanes' scan inputs are hierarchical pins,
# and their chains end at the lanes' own scan flops.
set chain_links [concat [get_pins -quiet */SI] [get_pins -quiet scan_lockup_*/D] $scan_outputs]
if {!$lanes_flat} {
  set chain_links [concat $chain_links [get_pins -quiet {u_lane*/scan_in*}]]
}
if {$top_mode eq "flow"} {
  set shift_limit [expr {14 * $core_period}]
  set_max_delay $shift_limit -from [all_clocks] -to $chain_links
} elseif {$top_mode ne "shift"} {
  set_disable_timing -from CLK -to SI [get_lib_cells -quiet */SDFH*]
  set_disable_timing -from CLK -to D [get_lib_cells -quiet */DLL*]
  if {!$lanes_flat} {
    foreach chain_pin [get_lib_pins -quiet */cpr_lane/scan_in*] {
      set_disable_timing -from core_clk -to [get_name $chain_pin] [get_lib_cells */cpr_lane]
    }
  }
  set_multicycle_path -setup 14 -to $scan_outputs
  set_multicycle_path -hold 13 -to $scan_outputs
}

# Asynchronous resets
# core_rst_n and ring_rst_n reach only the clear pins of their reset
# synchronizers, so they are bounded like a crossing.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay 709.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock crossings
# Every crossing between the core, ring and test clocks is a two-flop
# synchronizer, a handshake word held while it is sampled, or a static
# level, so each path is bounded by one core period and has no hold check.
foreach {launch capture} {ring_clk core_clk core_clk ring_clk jtag_tck core_clk core_clk jtag_tck} {
  if {[llength [get_clocks -quiet $launch]] && [llength [get_clocks -quiet $capture]]} {
    set_max_delay 709.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
