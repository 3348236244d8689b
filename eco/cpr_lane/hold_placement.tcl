# Hold the start cells through every legalization

# Legalization runs with each start cell that keeps its width locked, so
# that only the tree's cells, repair's new cells and cells sized to another
# width move; a cell swapped to another threshold keeps its place. The start
# cells and their masters are listed once, before the tree.
set ::lane_start_list $::env(RESULTS_DIR)/eco_start_cells.txt

proc lane_write_start {} {
  set list [open $::lane_start_list w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      puts $list "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  close $list
}

# Note each master's width once a session
if {![info exists ::lane_start_widths]} {
  set ::lane_start_widths {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict set ::lane_start_widths [$master getName] [$master getWidth]
    }
  }
}

proc lane_hold_start {} {
  set block [ord::get_db_block]
  set ::lane_held {}
  set list [open $::lane_start_list]
  while {[gets $list line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    if {[[$inst getMaster] getWidth] != [dict get $::lane_start_widths $master]} continue
    $inst setPlacementStatus LOCKED
    lappend ::lane_held $inst
  }
  close $list
  puts "Hold: [llength $::lane_held] start cells held in place"
}

proc lane_free_start {} {
  foreach inst $::lane_held {
    $inst setPlacementStatus PLACED
  }
  set ::lane_held {}
}

# Put back every start cell of unchanged width that a repair moved, and
# legalize the rest around them
# The repairs place their buffers and sized cells with a legalizer of their
# own, which shifts the cells beside them: run eco-lane-10 so moved 693
# start cells of unchanged cell.
proc lane_restore_start {} {
  set block [ord::get_db_block]
  set restored 0
  set list [open $::lane_start_list]
  while {[gets $list line] >= 0} {
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    if {[[$inst getMaster] getWidth] != [dict get $::lane_start_widths $master]} continue
    if {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
  close $list
  puts "Hold: $restored start cells put back"
  if {$restored} {
    detailed_placement
  }
}

# Wrap the legalizer and the repairs once a session, except in the routed
# repairs, which only hold the start cells around their own legalizer
if {[info exists ::lane_hold_only]} {
  return
}
if {[info commands ::lane_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::lane_stock_detailed_placement
  proc ::detailed_placement {args} {
    lane_hold_start
    set failed [catch {::lane_stock_detailed_placement {*}$args} message]
    lane_free_start
    if {$failed} {
      error $message
    }
  }
}

# The top keeps its repairs' moves, which its setup needs.
foreach command {repair_timing repair_design} {
  if {![info exists ::env(ECO_RESTORE_START)] || !$::env(ECO_RESTORE_START)} break
  if {[info commands ::lane_stock_$command] eq ""} {
    rename ::$command ::lane_stock_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set failed [catch {uplevel 1 [list ::lane_stock_COMMAND {*}$args]} message]
      if {$failed} {
        error $message
      }
      lane_restore_start
    }]
  }
}
