# Register-file report: cells, area, bounding box and worst read slack.
# Usage: DB=<odb> openroad -exit scripts/regfile_report.tcl

source flow/scripts/flow.tcl
set_thread_count 4

read_views
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix u_compute/u_regfile/

set lines {}
set failures 0
proc line {text} {
  lappend ::lines $text
}
proc verdict {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  line [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}
proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# cells
# Synthesis names its cells _N_ or after their registers. Buffers that
# placement, repair and the clock tree add carry a plain name and number,
# under the register file's path or at the top when they stand in its fence.
set fence {}
set group [$block findGroup regfile]
if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
  set fence [[$group getRegion] getBoundaries]
}
proc in_fence {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach box $::fence {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set parts {logic 0 flops 0 named_buffers 0 fence_buffers 0}
set areas $parts
set box [list inf inf -inf -inf]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set leaf [lindex [split $name /] end]
  set added [regexp {^[a-z]+(_[a-z]+)*_?[0-9]+$} $leaf]
  if {[string match $prefix* $name]} {
    if {$added} {
      set part named_buffers
    } elseif {[$master findMTerm SI] ne "NULL"} {
      set part flops
    } else {
      set part logic
    }
    set bbox [$inst getBBox]
    set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
      [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
  } elseif {[llength $fence] && [in_fence $inst] && [$inst isPlaced]} {
    set part fence_buffers
  } else {
    continue
  }
  dict incr parts $part
  dict set areas $part [expr {[dict get $areas $part] + [area $inst]}]
}

set named [expr {[dict get $parts logic] + [dict get $parts flops] + [dict get $parts named_buffers]}]
set named_area [expr {[dict get $areas logic] + [dict get $areas flops] + [dict get $areas named_buffers]}]
line "Register file $prefix in [file tail $::env(DB)]"
line ""
line [format "%-46s %7s %10s" Part Cells "Area um2"]
foreach {part label} {
  logic         "logic from synthesis"
  flops         "flops (entries, selects, write enables)"
  named_buffers "buffers added under its name"
} {
  line [format "%-46s %7d %10.1f" $label [dict get $parts $part] [dict get $areas $part]]
}
line [format "%-46s %7d %10.1f" "cells under $prefix" $named $named_area]
line [format "%-46s %7d %10.1f" "other cells inside its fence" [dict get $parts fence_buffers] [dict get $areas fence_buffers]]
line ""

# bounding box
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$named} {
  lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set share [expr {100.0 * $box_area / $core_area}]
  verdict bounding_box [expr {$share <= 30.0}] \
    [format "(%.2f, %.2f) to (%.2f, %.2f) um, %.1f x %.1f um, %.1f%% of the core (%.0f um2), limit 30%%" \
      $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}] $share $core_area]
} else {
  verdict bounding_box 0 "no cells under $prefix"
}
foreach fence_box $fence {
  line [format "     fence              (%.2f, %.2f) to (%.2f, %.2f) um" \
    [expr {double([$fence_box xMin]) / $dbu}] [expr {double([$fence_box yMin]) / $dbu}] \
    [expr {double([$fence_box xMax]) / $dbu}] [expr {double([$fence_box yMax]) / $dbu}]]
}

# read timing at SS in the functional mode
set tree 0
set net [[$block findBTerm core_clk] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree 1
  }
}
set ::clock_tree_built $tree
read_constraints
set_case_analysis 0 [get_ports scan_en]
setup_analysis
set spef [file rootname $::env(DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted parasitics from [file tail $spef]"
} else {
  if {$tree} {
    # the tree is routed mostly on M5, as the clock tree stage estimates it
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
set clocking [expr {$tree ? "propagated clocks" : "ideal clocks"}]

# The read starts at the select and entry flops, and every unit input flop
# takes its operand from a read tree or its bypass.
set starts {}
set ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  if {[string match $prefix* $name]} {
    lappend starts [get_pins $name/CLK]
  } elseif {[regexp {^u_compute/(u_mac[0-9]/(a|b|c)_q|u_addsub[0-9]/(a|b)_q|u_store/st_wr_data)\\?\[} $name]} {
    lappend ends [get_pins $name/D]
  }
}

proc worst {label args} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    return ""
  }
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_full_name [get_property $path startpoint]]
  line [format "     %-18s %.1f ps, %s to %s" $label $slack $start [get_full_name [$path pin]]]
  return $slack
}
line ""
line "Read timing at SS, func mode, $clocking, $parasitics"
line [format "     %d select and entry flops, %d unit input flops" [llength $starts] [llength $ends]]
set from_flops [worst "from its flops" -from $starts]
set to_units [worst "to unit inputs" -to $ends]
if {$from_flops eq "" || $to_units eq ""} {
  verdict read_slack 0 "no timed read path found"
} else {
  set slack [expr {min($from_flops, $to_units)}]
  verdict read_slack [expr {$slack >= 0.0}] [format "worst read slack %.1f ps" $slack]
}

set text [join $lines \n]
puts $text
file mkdir $reports
set file [open $reports/regfile.txt w]
puts $file $text
close $file

if {$failures} {
  puts "FAIL: $failures items"
  exit 1
}
puts PASS
