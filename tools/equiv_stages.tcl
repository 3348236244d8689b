# Synthesis with inner stages

# Run the flow's own synthesis script with its stages written beside it
# The stages leave the netlist as it is, so with the same script, sources and
# settings this run gives the flow's netlist byte for byte.
set stages_dir $::env(EQUIV_STAGES)
file delete -force $stages_dir
rename synthesize synthesize_flow
proc synthesize {args} {
  puts "equiv: synthesis with stages in $::stages_dir"
  synthesize_flow {*}$args -stages $::stages_dir
}

source $::env(EQUIV_SYNTH_SCRIPT)
