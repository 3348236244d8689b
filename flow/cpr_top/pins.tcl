# Top level pin regions

source $::env(TOP_FLOW_DIR)/geometry.tcl

proc bus_bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

# Return the lane's M6 bands as {low high} in microns of the lane outline
# They are the gaps between the view's M6 obstructions.
proc lane_bands {master} {
  set blocked {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend blocked [list [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  set bands {}
  set top 0.0
  foreach range [lsort -real -index 0 $blocked] {
    lassign $range low high
    if {$low - $top > 2.0} {
      lappend bands [list $top $low]
    }
    set top [expr {max($top, $high)}]
  }
  return $bands
}

# Spread pins in order over several spans of one edge
proc spread_pins {names edge spans} {
  set count [llength $spans]
  set share [expr {int(ceil([llength $names] / double($count)))}]
  foreach range $spans {
    set chunk [lrange $names 0 [expr {$share - 1}]]
    set names [lrange $names $share end]
    if {[llength $chunk]} {
      set_io_pin_constraint -pin_names $chunk -region $edge:[span {*}$range]
    }
  }
}

# Bands of each row in die coordinates
# The south row is mirrored, so its bands turn over.
set bands [lane_bands $lane_master]
if {![llength $bands]} {
  # Take the whole row where the view shows no bands
  set bands [list [list 0.0 $lane_height]]
}
set north_bands [lmap band $bands {list [expr {$north_y + [lindex $band 0]}] [expr {$north_y + [lindex $band 1]}]}]
set south_bands [lmap band $bands {list [expr {$south_y + $lane_height - [lindex $band 1]}] [expr {$south_y + $lane_height - [lindex $band 0]}]}]
puts "Pin regions: [llength $bands] M6 bands a lane"

set north_span [span $north_y [expr {$north_y + $lane_height}]]
set south_span [span $south_y [expr {$south_y + $lane_height}]]
set channel_low [expr {$south_y + $lane_height}]
set channel_span [span $channel_low $north_y]
set spine_span [span $spine_west $spine_east]

# Lane inputs on the west edge, each row beside its lanes
# The inputs of the east lane cross the west lane, so they stand level with
# its bands, and those of the west lane take the rest of the row.
foreach {west east edge_span row_bands} [list 0 1 $north_span $north_bands 2 3 $south_span $south_bands] {
  set west_names [list {*}[bus_bits lane_data [expr {224 * $west}] 224] "lane_valid\[$west\]"]
  set east_names [list {*}[bus_bits lane_data [expr {224 * $east}] 224] "lane_valid\[$east\]"]
  set_io_pin_constraint -pin_names $west_names -region left:$edge_span
  spread_pins $east_names left $row_bands
  puts "Pin regions: lane $west on left:$edge_span, lane $east level with the bands of lane $west"
}

# FEC outputs on the east edge, each row's words beside its lanes
# A quarter of each row's bits run through the channel between the rows,
# where they can be buffered, and leave beside it. Within one channel's
# height either side, they stood six pins a micron and left the router's
# last markers there, so they spread over twice that.
set channel_reach [span [expr {$channel_low - 2 * $channel}] [expr {$north_y + 2 * $channel}]]
foreach {lanes edge_span} [list {0 1} $north_span {2 3} $south_span] {
  set names {}
  foreach lane $lanes {
    lappend names {*}[bus_bits fec_data [expr {192 * $lane}] 192]
  }
  set through [expr {[llength $names] / 4}]
  set_io_pin_constraint -pin_names [lrange $names 0 end-$through] -region right:$edge_span
  set_io_pin_constraint -pin_names [lrange $names end-[expr {$through - 1}] end] -region right:$channel_reach
  puts "Pin regions: FEC words of lanes $lanes, [expr {[llength $names] - $through}] beside the row and $through by the channel"
}
set_io_pin_constraint -pin_names {fec_valid fec_frame} -region right:$channel_span

# Core clock at the foot of the spine, under the clock trunk
set middle [expr {($spine_west + $spine_east) / 2}]
set_io_pin_constraint -pin_names core_clk -region bottom:[span [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

# Control, ring and JTAG pins at the foot of the spine
set spine_pins [lmap port [get_ports {core_rst_n ring_clk ring_rst_n ring_in_* ring_out_* jtag_* scan_mode scan_en}] {get_full_name $port}]
set_io_pin_constraint -pin_names $spine_pins -region bottom:$spine_span
puts "Pin regions: [llength $spine_pins] control pins on bottom:$spine_span"

# Scan chains under the lanes that they pass through
set west_span [span $strip $spine_west]
set east_span [span $spine_east [expr {$die_width - $east_strip}]]
foreach {lanes edge_span} [list {0 2} $west_span {1 3} $east_span] {
  set names {}
  foreach lane $lanes {
    lappend names {*}[bus_bits scan_in [expr {8 * $lane}] 8] {*}[bus_bits scan_out [expr {8 * $lane}] 8]
  }
  set_io_pin_constraint -pin_names $names -region bottom:$edge_span
}
