# SCAN FLOP SWAP
# Every positive-edge flop without an asynchronous control becomes the scan flop
# of the same drive and threshold (DFFHQN to SDFH, both with QN only). The new
# instance takes the old name so that registers still pair with the RTL. SE and
# SI stay open until the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL" && $net ne ""} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

if {$swapped == 0} {
  error "scan_swap: no flop to swap"
}
puts "scan_swap: $swapped flops swapped to scan flops"
