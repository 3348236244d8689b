# Before detailed placement

# Keep each FEC port's drivers with the last FEC stage
# Port buffers and the inverters after the flops' QN come after global
# placement and join no group, so they gathered in the mouth of the row
# channel, where the routes overflowed. Each joins the east strip's group,
# and legalization moves it there.
proc top_group_port_drivers {pattern group_name} {
  set block [ord::get_db_block]
  set group [$block findGroup $group_name]
  set moved 0
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]]} continue
    set net [$port getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[$inst getGroup] ne "NULL"} break
      set inputs [lmap pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set pin
      }]
      if {[llength $inputs] != 1} break
      $group addInst $inst
      incr moved
      set net [[lindex $inputs 0] getNet]
    }
  }
  puts "Placement: $moved drivers of $pattern ports joined $group_name"
}

top_group_port_drivers fec_* fec_last_stage

# Put each chain's exit latch back beside its scan_out port, and hold it
# Global placement pulls the latch toward the lane's scan_out pin, and with
# the port buffers crowding the south strip the legalizer then left one
# 41 um from its port, where it must stand beside it (see scan_stitch.tcl).
# Each latch goes to the nearest free site of its row and stays there.
proc top_return_exit_latches {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clearance [expr {round($::env(TOP_LOCKUP_CLEARANCE) * $dbu)}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^scan_lockup_(\d+)_out$} [$inst getName] -> chain]} continue
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $clearance), [$core xMax] - $clearance)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $clearance), [$core yMax] - $clearance)}]
    set row ""
    foreach candidate [$block getRows] {
      set area [$candidate getBBox]
      if {[$area yMin] <= $y && $y < [$area yMax] && [$area xMin] <= $x && $x < [$area xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} continue
    set area [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {[$area xMin] + (($x - [$area xMin]) / $site) * $site}]
    set y [$area yMin]
    for {set step 0} {$step < 1000} {incr step} {
      set clash 0
      foreach other $taken {
        lassign $other other_x0 other_y0 other_x1 other_y1
        set pad [expr {4 * $site}]
        if {$x < $other_x1 + $pad && $other_x0 < $x + $width + $pad && $y < $other_y1 && $other_y0 < $y + $height} {
          set clash 1
          break
        }
      }
      if {!$clash} break
      set x [expr {$x + ($step % 2 == 0 ? 1 : -1) * ($step + 1) * $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr moved
  }
  puts "Placement: $moved exit latches held beside their scan_out ports"
}

top_return_exit_latches
