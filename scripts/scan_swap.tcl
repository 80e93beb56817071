# ============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ============================================================================
# Every DFFHQNxN becomes SDFHxN of the same flavour, with the same name and
# connections, and its SE pin on scan_en. SI stays open until the chains are
# stitched after global placement. The flow's scan_replace fails on this kit,
# and dbInst swapMaster refuses masters with more pins, so each flop is
# destroyed and created again. The new flop joins the old one's module, so
# that placement regions filled by module keep their flops.

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Flops to replace
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size tag]} {
    lappend plain [list $inst SDFHx${size}_ASAP7_75t_${tag}]
  }
}

# Swap
foreach entry $plain {
  lassign $entry inst scan_master_name
  set name        [$inst getName]
  set module      [$inst getModule]
  set scan_master [$db findMaster $scan_master_name]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
}
puts "scan_swap: [llength $plain] flops replaced by scan flops"
