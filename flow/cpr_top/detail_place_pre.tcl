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
