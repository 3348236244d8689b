# Unit regions of the lane

# Tell whether an instance is a buffer or an inverter
proc lane_is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    } elseif {[$pin isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Return the signal pins of an instance in one direction
proc lane_pins {inst direction} {
  set found {}
  foreach pin [$inst getITerms] {
    if {($direction eq "input" && [$pin isInputSignal]) || ($direction eq "output" && [$pin isOutputSignal])} {
      lappend found $pin
    }
  }
  return $found
}

# Find the registers that an input port loads through repeaters alone
proc lane_input_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "core_clk"} continue
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[[$inst getMaster] isSequential] && [[$pin getMTerm] getName] eq "D"} {
          dict set found [$inst getName] $inst
        } elseif {[lane_is_repeater $inst]} {
          lappend nets [[lindex [lane_pins $inst output] 0] getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Tell whether a cell feeds a register's own data pin, as a hold mux does
proc lane_feeds_back {inst register} {
  foreach pin [lane_pins $inst output] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load getInst] eq $register && [$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# Find the registers that drive an output port through repeaters and nothing
# else, but their own hold logic
proc lane_output_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set net [$port getNet]
    set readers {}
    set previous ""
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        } elseif {[$pin isInputSignal] && [$pin getInst] ne $previous} {
          lappend readers [$pin getInst]
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        set dedicated 1
        foreach reader $readers {
          if {![lane_feeds_back $reader $inst]} {
            set dedicated 0
          }
        }
        if {$dedicated} {
          dict set found [$inst getName] $inst
        }
        break
      }
      if {![lane_is_repeater $inst]} break
      set previous $inst
      set net [[lindex [lane_pins $inst input] 0] getNet]
    }
  }
  return [dict values $found]
}

# Collect the registers whose names match, with the logic that feeds only
# them, back to other registers, macros and ports
proc lane_unit_cells {patterns skip} {
  set block [ord::get_db_block]
  set members {}
  set pending {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $skip $name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set members $name $inst
        lappend pending $inst
        break
      }
    }
  }
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [lane_pins $inst input] {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        if {[dict exists $members [$driver getName]] || [dict exists $skip [$driver getName]]} continue
        if {![lane_feeds_only $driver $members]} continue
        dict set members [$driver getName] $driver
        lappend pending $driver
      }
    }
  }
  return [dict values $members]
}

# Tell whether every load of a cell lies in the set
proc lane_feeds_only {inst members} {
  foreach pin [lane_pins $inst output] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Fence a set of instances into a box in database units
proc lane_fence {name cells box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "Region $name holds [llength $cells] cells"
}

proc lane_place_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set gap [expr {round($::env(LANE_MACRO_CHANNEL) * $dbu)}]
  set margin [expr {round($::env(LANE_RELEASE_MARGIN) * $dbu)}]
  set strip [expr {round($::env(LANE_PORT_STRIP) * $dbu)}]

  # Find the banks' inner edges
  set bank_left [$core xMax]
  set south_top [$core yMin]
  set north_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LANE_MACRO)} continue
    set box [$inst getBBox]
    set bank_left [expr {min($bank_left, [$box xMin])}]
    if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }

  # Register every port beside its pin, in a strip along its edge
  set inputs [lane_input_registers]
  set outputs [lane_output_registers]
  lane_fence west_ports $inputs [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]]
  lane_fence east_ports $outputs [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]]

  # Put the release logic at the east edge, between the banks
  set skip {}
  foreach inst [concat $inputs $outputs] {
    dict set skip [$inst getName] 1
  }
  lane_fence east_units [lane_unit_cells $::env(LANE_EAST_UNITS) $skip] \
    [list [expr {$bank_left - $gap}] [expr {$south_top + $margin}] \
      [expr {[$core xMax] - $strip}] [expr {$north_bottom - $margin}]]

  # Put the correlator columns in the centre, between the estimators and the banks
  if {$::env(LANE_CENTRE_UNITS) ne ""} {
    set centre_left [expr {[$core xMin] + round($::env(LANE_CENTRE_FROM) * [$core dx])}]
    lane_fence centre_units [lane_unit_cells $::env(LANE_CENTRE_UNITS) $skip] \
      [list $centre_left [$core yMin] [expr {$bank_left - $gap}] [$core yMax]]
  }
}
