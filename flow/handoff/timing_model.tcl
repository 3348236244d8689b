# Timing view of a level at one corner

source [file join [file dirname [info script]] libraries.tcl]

# Read the corner's libraries alone
# With several corners loaded, the fast view would get the slow corner's
# clock to output, so each corner runs in a session of its own.
set corner $::env(HANDOFF_CORNER)
read_corner_libraries $corner

# Read the routed level, its parasitics, then its constraints without port drivers
# The parasitics come first, since the port budgets take their reference
# register from the clock arrivals when the constraints are read.
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the view
set level $::env(HANDOFF_LEVEL)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)
puts "Hand-off: wrote $::env(HANDOFF_OUT) at $corner in mode $::env(SIGNOFF_MODE)"
