# Setup shared by the flow's own stages; run from the project's root

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/oilfish_sce"}]
set results $build/results
set reports $build/reports
set func_sdc constraints/func.sdc

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# views at the slow corner
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_64x256.lef]
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
lappend libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib

# signal routing stays on M2 to M7; M8 and M9 carry power only
set min_routing_layer M2
set max_routing_layer M7

# The placer packs a fence's cells up to the target and leaves the rest of
# the fence empty, so the target stays below every fence's own density
# (runs/place_7.rst); where a fence is denser, the placer raises the target
# to that fence's own and spreads it evenly.
set place_density 0.58

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

proc read_views {} {
  foreach lef $::lefs {
    read_lef $lef
  }
  foreach lib $::libs {
    read_liberty $lib
  }
}

# The scan enable is left free in the flow, though the functional
# constraints hold it at 0. Repair then buffers its 5,943 pins (it skips a
# net under case analysis), and hold repair sees the shift paths. Its
# shift-mode budget leaves 7 ns for the buffer tree, but at the functional
# period the chain that repair builds missed by 40 ps, so here its late
# arrival is the mean clock arrival. Sign-off holds it at 0 in the
# functional mode. In shift mode it is timed under its port budget, and only
# the SE pins of the 92 fab_clk flops are held at 1.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
}

# Read the functional constraints, and stop on any name that matches nothing.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::func_sdc
  set log [utl::teeStringEnd]
  if {[regexp {STA-\d+} $log]} {
    error "the constraints name objects that do not exist"
  }
  free_scan_enable
}

# Stop on an unconstrained endpoint, a missing port delay, a clock problem or a loop.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    error "check_setup is not clean"
  }
}

# Every supply pin of every cell and SRAM is on a net of its kind, and each
# supply net's grid is connected from the block's pins to those pins. The
# platform gives M8 and M9 no resistance, which stops the grid analysis.
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Signal wires at placement are estimated 1.2 times the platform's per-um
# resistance and capacitance. At that scale the median slack of the 400
# worst endpoints matched the global route's on the same paths (run
# route_1); at 1.0 the estimate was 19 ps optimistic.
set wire_scale 1.2

proc setup_analysis {} {
  source $::platform/setRC.tcl
  set_wire_rc -signal -resistance [expr {3.23151e-02 * $::wire_scale}] \
    -capacitance [expr {1.73323e-01 * $::wire_scale}]
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  # Fractional drives, clock gates, the flop without a scan twin and the
  # falling-edge scan flops stay out of repair.
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4_ASAP7* */SDFL*}]
}

proc load_stage {name} {
  read_views
  read_db $::results/$name.odb
  read_constraints
  setup_analysis
}

proc save_stage {name} {
  write_db $::results/$name.odb
}

# Setup at the slow corner in functional mode, and the worst paths
proc report_stage {name} {
  file mkdir $::reports
  estimate_parasitics -placement
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
      incr cells
      if {[string match *_SL $master]} {
        incr slvt
      }
    }
  }
  set line [format "%s: WNS %.1f ps, TNS %.1f ps, %d cells, SLVT %.1f%%" $name $wns $tns $cells [expr {100.0 * $slvt / $cells}]]
  puts $line
  set file [open $::reports/$name.txt w]
  puts $file $line
  close $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::reports/$name.paths.txt
}
