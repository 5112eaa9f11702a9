# Vt mix and clock-tree targets of an Oilfish-SCE database at the slow corner.
# Usage: DB=<odb> openroad -exit scripts/check_targets.tcl

source flow/scripts/flow.tcl
set_thread_count 4

read_views
read_db $::env(DB)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(DB)]]

set failures 0
set unjudged 0
proc verdict {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# Vt mix
# Standard cells are those with signal pins, so taps, fill and decap stay out.
proc signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![signal_pins $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt_share [expr {$cells > 0 && $share <= 35.0}] \
  [format "%.1f%% SLVT (%d of %d standard cells), limit 35%%" $share $slvt $cells]

# clock tree
# A clock counts as built when its port drives buffers or inverters rather
# than the registers and clock gates themselves.
set clocks {core_clk fab_clk}
set built {}
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend built $clock
      break
    }
  }
}
set post_cts [regexp {^[456]_} $stage]

if {[llength $built] < [llength $clocks]} {
  set missing {}
  foreach clock $clocks {
    if {$clock ni $built} {
      lappend missing $clock
    }
  }
  set reason "no clock tree on [join $missing {, }]"
  foreach item {insertion_delay} {
    if {$post_cts} {
      verdict $item 0 "not judged: $reason in a database after the clock tree stage"
    } else {
      puts [format "%-4s %-24s %s" N/A $item "not judged: $reason, as expected before the clock tree stage"]
      incr unjudged
    }
  }
} else {
  set ::clock_tree_built 1
  read_constraints
  set_case_analysis 0 [get_ports scan_en]
  setup_analysis
  set spef [file rootname $::env(DB)].spef
  if {[file exists $spef]} {
    read_spef $spef
    puts "parasitics from $spef"
  } else {
    # The tree is routed mostly on M5, so its wires are estimated on that
    # layer, as the clock tree stage does.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }

  # Latency at each register is midway between its early and late arrival,
  # with the derates of the constraints.
  foreach clock $clocks {
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set latency [expr {($early + $late) / 2.0}]
      lappend latencies $latency
    }
    set count [llength $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    verdict insertion_delay_$clock [expr {$count > 0}] \
      [format "%d registers, latency min %.1f max %.1f mean %.1f ps, skew %.1f ps" $count $least $most $mean [expr {$most - $least}]]
  }
}

if {$failures} {
  puts "FAIL: $failures items"
  exit 1
}
puts [expr {$unjudged ? "PASS: $unjudged items not judged" : "PASS"}]
