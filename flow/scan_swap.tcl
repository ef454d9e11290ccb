# SCAN FLOP SWAP
# Each flip-flop with a scan twin is rebuilt as that twin under the same name, with D, CLK and QN kept and SE
# on the scan enable. Flops with an asynchronous clear have no twin and stay, which keeps the reset
# synchronizers out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]

set twins [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(.+)$} $master_name -> base vt]} {
    continue
  }
  if {![dict exists $twins $base]} {
    if {[regexp {^(DFF|ASYNC|SDF)} $base]} {
      lappend kept [$inst getName]
    }
    continue
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flip-flops swapped, [llength $kept] left without scan"
foreach name $kept {
  puts "  without scan: $name"
}
