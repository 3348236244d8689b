# Top scan flop swap

# Replace each plain DFFHQN on the core or ring clock by its scan twin
# The TAP stays on jtag_tck and off the chains, so its flops keep their
# masters. No ASAP7 scan flop has Q or an asynchronous reset, so only DFFHQN
# is mapped.
proc top_swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set tck_net [[$block findBTerm jtag_tck] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
    if {[[$inst findITerm CLK] getNet] eq $tck_net} {
      incr kept
      continue
    }
    set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 913 "no scan twin for $master_name"
    }

    # Note the nets, then rebuild the flop under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Swapped $swapped flops for scan flops, kept $kept TAP flops off the chains"
}

top_swap_scan_flops scan_en
