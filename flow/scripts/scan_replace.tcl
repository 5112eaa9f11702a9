# Tap cells, then every flop becomes a scan flop

source flow/scripts/flow.tcl

read_views
read_db $results/2_2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2
global_connect

# scan replacement
# OpenROAD's scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of
# the same drive and Vt, keeping its name, and scan_en drives SE. SI stays
# open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH$drive$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr count
}
global_connect
puts "scan flops: $count"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] has no scan twin"
  }
}

save_stage 2_3_scan
