# Setup shared by the stages from the clock tree on, with the slow and the
# fast corner loaded together

source flow/scripts/flow.tcl

# fast-corner views of the same flavours; the SRAM views are typical only
# and serve both corners
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz OA_%_FF_nldm_211120.lib.gz \
                 SEQ_%_FF_nldm_220123.lib SIMPLE_%_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
lappend fast_libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib

set corners {slow fast}

# clock tree cells
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_layer M5

# Hold is repaired to a margin, because the SRAM inputs need about 50 ps at
# every corner and extraction moves the fast corner by a few ps.
set hold_margin 15

proc read_corner_views {} {
  foreach lef $::lefs {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach lib $::libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# The platform's clock wire estimate is for M2 (51 ohm/um). The tree is
# routed on M4 to M7 and mostly on M5 (19 ohm/um), so its estimate follows
# that layer.
proc setup_corner_analysis {} {
  setup_analysis
  set_wire_rc -clock -layer $::clock_layer
  set_routing_layers -clock M4-$::max_routing_layer
}

# A stage after the clock tree reads the constraints with the tree built,
# so that clocks are propagated and port delays follow the mean arrival.
proc load_corner_stage {name {tree_built 1}} {
  read_corner_views
  read_db $::results/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints
  scan_enable_hold_only
  setup_corner_analysis
}

# From the clock tree on, the scan enable keeps only its hold paths. Its
# buffer tree is built by then, and the chain that repair made for 5,943
# pins misses the functional period by up to 126 ps, which repair would
# chase. No mode has that path at this period: the functional constraints
# hold scan_en at 0, and the shift constraints time it under its port
# budget at the 10 ns shift period.
proc scan_enable_hold_only {} {
  set_false_path -setup -from [get_ports scan_en]
}

# Slew at every pin of the nets that the tree builder marked as clock nets,
# at the worst corner loaded: a list of {iterm ps}, worst first
proc clock_pin_slews {} {
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      lappend slews [list $iterm [get_property $pin slew_max]]
    }
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# Setup and hold at each corner, clock skew and latency, cell count and
# the SLVT share
proc report_corners {name} {
  file mkdir $::reports
  set lines {}
  foreach corner $::corners {
    foreach {side label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      lappend lines [format "%s: %s %s WNS %s ps" $name $corner $label $slack]
    }
  }
  set cells 0
  set slvt 0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr cells
      if {[string match *_SL $master]} {
        incr slvt
      }
      if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
      }
    }
  }
  lappend lines [format "%s: %d cells, SLVT %.1f%%, %d hold buffers" $name $cells [expr {100.0 * $slvt / $cells}] $hold_buffers]

  set slews [clock_pin_slews]
  set worst [expr {[llength $slews] ? [lindex $slews 0 1] : 0.0}]
  set over 0
  foreach item $slews {
    if {[lindex $item 1] > 60.0} {
      incr over
    }
  }
  lappend lines [format "%s: clock-pin slew at most %.1f ps, %d pins over 60 ps" $name $worst $over]
  set file [open $::reports/$name.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1 > $::reports/$name.$corner.setup.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1 > $::reports/$name.$corner.hold.txt
  }
  file delete $::reports/$name.skew.txt
  foreach corner $::corners {
    report_clock_skew -scenes $corner -digits 1 >> $::reports/$name.skew.txt
    report_clock_latency -scenes $corner -digits 1 >> $::reports/$name.skew.txt
  }
}
