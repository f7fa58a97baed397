# Scan swap: DFFHQN flops to SDFH, scan enable joined, scan input left open

source flow/common.tcl
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regsub {^DFFHQNx(\d+)_} $master_name {SDFHx\1_} scan_name]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no $scan_name for [$inst getName]"
  }

  # The flop is made anew under its own name, since a master with other
  # pins cannot be swapped in place.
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
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
if {$swapped == 0} {
  error "scan swap: no flop found"
}

global_connect
report_stage 4_scan_swap
save_stage 4_scan_swap
