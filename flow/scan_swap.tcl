# SCAN SWAP
# Each plain flop becomes the scan flop of the same drive and threshold. Both keep the
# data polarity at QN. Flops with an asynchronous reset (the reset synchronizers) have no
# scan twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive library]} {
    if {[string match DFF* $master_name]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_${library}]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 902 "scan swap: $swapped flops swapped, $kept flops without a scan twin kept"
