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
      puts $list "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $list
}

proc lane_hold_start {} {
  set block [ord::get_db_block]
  set ::lane_held {}
  if {![info exists ::lane_start_widths]} {
    set ::lane_start_widths {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        dict set ::lane_start_widths [$master getName] [$master getWidth]
      }
    }
  }
  set list [open $::lane_start_list]
  while {[gets $list line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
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

# Wrap the legalizer once a session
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
