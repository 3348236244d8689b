# Constraints of a level in one mode, as sign-off reads them

source [file join [file dirname [info script]] libraries.tcl]

# Read every corner's libraries and parasitics
# Each port budget then takes the reference register that suits all corners
# at once.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $corner
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(HANDOFF_SPEF)]
}

# Read the level's constraints in the mode, on the built tree
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them out resolved
set raw $::env(HANDOFF_OUT).bound
write_sdc $raw

# Name library cells by pattern rather than by the library of one corner
# write_sdc binds each library cell to a library it loaded. With the
# library left open, the file reads in a session of any one corner, and the
# copies that the other corners' libraries gave are dropped.
set input [open $raw r]
set lines {}
set seen [dict create]
foreach line [split [read $input] "\n"] {
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  regsub -all {get_lib_cells \{[^/{}]+/([^{}]+)\}} $line {get_lib_cells {*/\1}} line
  if {[string match {*get_lib_cells*} $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend lines $line
}
close $input
file delete $raw
set output [open $::env(HANDOFF_OUT) w]
puts -nonewline $output [join $lines "\n"]
close $output
puts "Hand-off: wrote $::env(HANDOFF_OUT) in mode $::env(SIGNOFF_MODE) with [llength [all_clocks]] clocks"
