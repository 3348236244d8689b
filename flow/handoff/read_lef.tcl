# Read back an abstract view

read_lef $::env(HANDOFF_TECH_LEF)
read_lef -library $::env(HANDOFF_VIEW)
set name $::env(HANDOFF_LEVEL)
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  utl::error FLW 940 "no macro $name in $::env(HANDOFF_VIEW)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Count the signal pins by edge and layer, and the supply pins by layer
set signals 0
set edges [dict create]
set supplies [dict create]
foreach pin [$master getMTerms] {
  foreach shape [$pin getMPins] {
    foreach box [$shape getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$pin getSigType] in {POWER GROUND}} {
        dict set supplies $layer 1
        continue
      }
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $height} {
        set edge north
      } else {
        set edge inside
      }
      dict lappend edges $edge $layer
    }
  }
  if {[$pin getSigType] ni {POWER GROUND}} {
    incr signals
  }
}

# Count the obstructions by layer
set blocked [dict create]
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}

# Hold the view to the expected edges, supply layer and top blocked layer
set faults {}
if {[info exists ::env(HANDOFF_PIN_EDGES)] && $::env(HANDOFF_PIN_EDGES) ne ""} {
  foreach edge [dict keys $edges] {
    if {$edge ni $::env(HANDOFF_PIN_EDGES)} {
      lappend faults "[llength [dict get $edges $edge]] pin shapes on the $edge edge"
    }
  }
}
if {[info exists ::env(HANDOFF_SUPPLY_LAYER)] && $::env(HANDOFF_SUPPLY_LAYER) ne ""} {
  if {[dict keys $supplies] ne $::env(HANDOFF_SUPPLY_LAYER)} {
    lappend faults "supply pins on [join [dict keys $supplies]]"
  }
}
if {[info exists ::env(HANDOFF_OBS_LAYER)] && $::env(HANDOFF_OBS_LAYER) ne ""} {
  set top_level [[[ord::get_db_tech] findLayer $::env(HANDOFF_OBS_LAYER)] getRoutingLevel]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_level && [$box xMax] - [$box xMin] == $width && [$box yMax] - [$box yMin] == $height} {
      lappend faults "[$layer getName] blocked over the whole outline"
    }
  }
}

# Report the view
set summary [list]
dict for {edge layers} $edges {
  lappend summary "[llength $layers] on the $edge edge ([join [lsort -unique $layers] {, }])"
}
puts "Pins: $signals signal pins, shapes [join $summary {; }]"
puts "Supply pins on [join [dict keys $supplies] {, }]"
puts "Obstructions: [join [lmap {layer count} $blocked {format "%s %d" $layer $count}] {, }]"
if {[llength $faults]} {
  utl::error FLW 941 "[file tail $::env(HANDOFF_VIEW)]: [join $faults {; }]"
}
puts [format "Read back: %s: macro %s, %.3f x %.3f um, %d signal pins, supply on %s, obstructions on %d layers" \
  [file tail $::env(HANDOFF_VIEW)] $name [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  $signals [join [dict keys $supplies] {, }] [dict size $blocked]]
