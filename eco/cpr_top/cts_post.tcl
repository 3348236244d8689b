# After the top's clock tree, release 1.1

# Take the port budgets again from the built tree
set ::clock_tree_built 1
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
source $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]

# Bring the east strip's tree cells back to their sinks
# The tree builder places each buffer at the centre of its loads, and the
# legalization that follows it pushes those in the east strip out of the
# strip's group region. Each goes back to that centre, joins the group, and
# is legalized inside the strip.
set block [ord::get_db_block]
set joined 0
# Repeat from the leaves up, since a buffer's loads may be tree cells that
# the pass before has just moved.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach net [$block getNets] {
    if {![string match *clock_top_east* [$net getName]]} continue
    set loads {}
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        lappend loads [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $loads]} continue
    if {[$driver getGroup] ne "NULL"} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $driver setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    incr joined [top_join_strip $driver]
  }
}
puts "Clock tree: $joined tree cells of the east strip joined its group"
detailed_placement

# Feed each tap, even out the lane leaves, then delay each tap to the lanes'
# registers
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
top_eco_choose_feeds {slow fast}
top_eco_leaves {slow fast}
top_eco_balance {slow fast}
top_eco_balance {slow fast}
top_eco_report "after the balance" {slow fast}
top_balance_ring {slow fast}
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold against the real clock arrivals
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
top_eco_report "after repair" {slow fast}
