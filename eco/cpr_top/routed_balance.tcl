# Routed balance of the top's taps, release 1.1

# Read the routed top at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed top against its built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]

# Extract the routed top with OpenRCX in OpenROAD
# The layout tool's own extraction read the trunk's branch to lanes 0 and 2
# 7 ps earlier than sign-off's OpenRCX did, and the lane pins 4.6 ps apart
# where sign-off put them 12 ps apart (run eco-top-15), so the balance
# reads OpenRCX's parasitics, with the cuts' resistances, from the DEF.
set ::env(BALANCE_DEF) $::env(RESULTS_DIR)/5_2_balance.def
set ::env(BALANCE_SPEF) $::env(RESULTS_DIR)/5_2_balance.spef
write_def $::env(BALANCE_DEF)
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef $::env(BALANCE_SPEF)
puts [format "ECO: before the balance, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Even out the lane pins, then bring each tap and each leaf of the top's
# trees to the lanes, on extracted wires
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
top_eco_lane_flavors {slow fast}

# Give early taps balance cells, and route them
# Only the new cells move in legalization, so the cut nets and the new ones
# are all that the router has to join.
source $::env(TOP_FLOW_DIR)/routing.tcl
global_route -start_incremental
set cut [top_eco_routed_cells {slow fast}]
if {[llength $cut]} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_eco_balance_routed_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $cut {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_balance_drc.rpt -droute_end_iter 64 -verbose 0

  # Extract again with the new wires
  write_def $::env(BALANCE_DEF)
  exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  read_spef $::env(BALANCE_SPEF)
} else {
  global_route -end_incremental
}
top_eco_flavor_balance {slow fast}
top_eco_leaf_flavors {slow fast}
puts [format "ECO: after the balance, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $::env(RESULTS_DIR)/5_2_route_balanced.odb
