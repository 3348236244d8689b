# After global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer each input port that still meets a gate
# Port buffering left lane_valid[1] and lane_valid[3] on the gates in front
# of the feed registers, and only a repair buffer now and then covered them
# (run top-36 failed the port buffer check on lane_valid[3]). A port may meet
# a register directly, but never a gate, so the missing buffers are added
# here and kept through the later repairs.
set block [ord::get_db_block]
set clock_ports {core_clk ring_clk jtag_tck}
set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|DFF|SDF|DLL|DHL)} $master]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(TOP_PORT_BUFFER) \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  lappend added [$bterm getName]
}
puts "Buffered [llength $added] input ports that met a gate: $added"
