# Constant flop removal

# Return the constant level of a net, following buffers and inverters back
# to a tie cell, or an empty string
proc lane_constant_level {net} {
  set flips 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match TIEHI* $master]} {
      return [expr {1 ^ ($flips % 2)}]
    }
    if {[string match TIELO* $master]} {
      return [expr {$flips % 2}]
    }
    set inputs [lmap pin [$driver getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    if {[string match INV* $master]} {
      incr flips
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Replace each flop whose data pin is tied by a tie cell on its output net
# Synthesis keeps every register of the RTL, also one whose input logic came
# out constant; such a flop would stand as an unconstrained timing end.
proc lane_remove_constant_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $::env(TIEHI_CELL_AND_PORT) high_cell high_pin
  lassign $::env(TIELO_CELL_AND_PORT) low_cell low_pin
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    set level [lane_constant_level $data]
    if {$level eq ""} continue

    # Drive the inverted output from a tie cell of the opposite level
    set output [[$inst findITerm QN] getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 0} {
      if {$level} {
        set tie [odb::dbInst_create $block [$db findMaster $low_cell] "${name}_tie"]
        [$tie findITerm $low_pin] connect $output
      } else {
        set tie [odb::dbInst_create $block [$db findMaster $high_cell] "${name}_tie"]
        [$tie findITerm $high_pin] connect $output
      }
    }
    incr removed
  }
  puts "Replaced $removed constant flops by tie cells"
}
