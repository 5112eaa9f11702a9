# Holds a placed Oilfish-SCE database and the flow's settings to the
# floorplan and scan targets. Usage: DB=<placed.odb> openroad -exit scripts/check_floorplan.tcl

source flow/scripts/flow.tcl

foreach lef $lefs {
  read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures 0
proc verdict {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [lindex $b 2] && [lindex $b 0] < [$a xMax] && [$a yMin] < [lindex $b 3] && [lindex $b 1] < [$a yMax]}
}

# Each routed segment of a signal wire, as the decoder walks its paths
# (opcodes: 0 path, 1 junction, 2 short, 4 point, 5 extended point,
# 12 end). dbWire's own bounding box is not readable from Tcl.
set decoder [odb::dbWireDecoder]
proc wire_in_keepout {wire keepout} {
  lassign $keepout x0 y0 x1 y1
  set decoder $::decoder
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2}} {
      set last {}
    } elseif {$op in {4 5}} {
      lassign [$decoder getPoint] x y
      if {$last eq ""} {
        set last [list $x $y]
      }
      lassign $last px py
      if {min($x, $px) < $x1 && $x0 < max($x, $px) && min($y, $py) < $y1 && $y0 < max($y, $py) ||
          ($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
        return 1
      }
      set last [list $x $y]
    }
  }
  return 0
}

# the monitor's square in the die's north-east corner
set keepout_size 25.0
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [expr {[$die yMax] - round($keepout_size * $dbu)}] \
  [$die xMax] [$die yMax]]
set keepout_in_core [expr {double([$core xMax] - [lindex $keepout 0]) * ([$core yMax] - [lindex $keepout 1])}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [lindex [split [$inst getName] /] 0] $inst
  }
}

# outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($die_ratio - 1.5) < 0.001}] \
  [format "die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]]]

# utilization on the plan's basis: standard cells over the core less SRAMs and the keep-out's part
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}
set macro_area 0.0
dict for {name inst} $srams {
  set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area - $keepout_in_core}]
set placed_utilization [expr {100 * [cell_area $block] / $free_area}]
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  verdict utilization 0 [format "no floorplan figure recorded, %.1f%% now" $placed_utilization]
} else {
  set start_utilization [$property getValue]
  verdict utilization [expr {abs($start_utilization - 48.0) <= 0.5}] \
    [format "%.1f%% at the floorplan (target 48%%), %.1f%% now" $start_utilization $placed_utilization]
}

# keep-out
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    lappend inside [$inst getName]
  }
}
verdict keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside [join [lrange $inside 0 4] {, }]"

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
      [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    lappend missing [$layer getName]
  }
}
verdict keepout_blockage [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "no routing blockage on [join $missing {, }]" : "routing blockage on [join [lsort -dictionary $covered] {, }]"}]

set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout]} {
        incr wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wires [wire_in_keepout $wire $keepout]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout]} {
        incr wires
      }
    }
  }
}
verdict keepout_wires [expr {$wires == 0}] "$wires wires, vias or pins inside"

# pins
proc pin_side {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set rules {
  s_axis_*    west  {}
  m_axis_*    east  M6
  ahb_*       south {}
  core_clk    south {}
  fab_clk     south {}
  core_rst_n  south {}
  fab_rst_n   south {}
  scan_*      south {}
  test_mode   south {}
}
set wrong {}
set top_layer [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach {pattern side layer} $rules {
    if {[string match $pattern $name]} {
      set rule [list $side $layer]
      break
    }
  }
  if {$rule eq {}} {
    lappend wrong "$name (no rule)"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[pin_side $box] ne [lindex $rule 0] ||
          ([lindex $rule 1] ne "" && [$layer getName] ne [lindex $rule 1]) ||
          [$layer getRoutingLevel] > $top_layer} {
        lappend wrong "$name ([pin_side $box], [$layer getName])"
      }
    }
  }
}
verdict pins [expr {[llength $wrong] == 0}] "[llength [$block getBTerms]] ports, [llength $wrong] misplaced [join [lrange $wrong 0 5] {, }]"

# SRAMs: placement and pins facing the logic
set sram_sides {
  u_in_bank0 east  u_in_bank1 east
  u_out_bank0 west u_out_bank1 west
  u_sub0 east u_sub1 west u_cnt0 east u_cnt1 west
  u_bundle_ram west
}
set sram_edges {
  u_in_bank0 {west north} u_in_bank1 {west south}
  u_out_bank0 east u_out_bank1 east
  u_sub0 north u_sub1 north u_cnt0 north u_cnt1 north u_bundle_ram north
}
proc pin_face {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {$sum / $count}]
  return [expr {$middle < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
set grid_x [expr {round(0.054 * $dbu)}]
set grid_y [expr {round(0.27 * $dbu)}]
set bad {}
dict for {wrapper side} $sram_sides {
  if {![dict exists $srams $wrapper]} {
    lappend bad "$wrapper missing"
    continue
  }
  set inst [dict get $srams $wrapper]
  set box [$inst getBBox]
  if {[pin_face $inst] ne $side} {
    lappend bad "$wrapper pins face [pin_face $inst]"
  }
  if {([$box xMin] - [$core xMin]) % $grid_x || ([$box yMin] - [$core yMin]) % $grid_y} {
    lappend bad "$wrapper off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$wrapper outside the core"
  }
  if {[overlaps $box $keepout]} {
    lappend bad "$wrapper in the keep-out"
  }
  # An SRAM may stand off a north or south edge by less than the rows' 2 um
  # halo, which puts its pins on the M4 tracks and leaves no row beside it.
  foreach edge [dict get $sram_edges $wrapper] {
    set gap [dict get [dict create \
      west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $edge]
    if {$gap < 0 || $gap >= ($edge in {west east} ? $grid_x : round(2.0 * $dbu))} {
      lappend bad "$wrapper not flush $edge"
    }
  }
  dict for {other next} $srams {
    set second [$next getBBox]
    if {$other ne $wrapper && [overlaps $box [list [$second xMin] [$second yMin] [$second xMax] [$second yMax]]]} {
      lappend bad "$wrapper overlaps $other"
    }
  }
}
foreach {west east} {u_sub0 u_sub1 u_cnt0 u_cnt1} {
  if {[[[dict get $srams $west] getBBox] xMax] >= [[[dict get $srams $east] getBBox] xMin]} {
    lappend bad "$west and $east are not a facing pair"
  }
}
verdict srams [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 5] {, }] : "[dict size $srams] SRAMs flush, on the grid, pins facing the logic"}]

# register-file region
# The register file is the group of its own cells that global placement
# records. Buffers that repair puts on the nets leaving it carry its name
# but are not part of it.
set regfile [list inf inf -inf -inf]
set regfile_count 0
set regfile_group [$block findGroup regfile]
set regfile_insts [expr {$regfile_group eq "NULL" ? {} : [$regfile_group getInsts]}]
foreach inst $regfile_insts {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set regfile [list [expr {min([lindex $regfile 0], [$box xMin])}] [expr {min([lindex $regfile 1], [$box yMin])}] \
      [expr {max([lindex $regfile 2], [$box xMax])}] [expr {max([lindex $regfile 3], [$box yMax])}]]
    incr regfile_count
  }
}
set regfile_share [expr {$regfile_count ? 100.0 * ([lindex $regfile 2] - [lindex $regfile 0]) * ([lindex $regfile 3] - [lindex $regfile 1]) / ([$core dx] * double([$core dy])) : 100}]
verdict regfile_region [expr {$regfile_share <= 30.0}] [format "%d cells, bounding box %.1f%% of the core" $regfile_count $regfile_share]

# scan chains
# Each chain is traced from scan_in[k] through buffers and inverters, SI to QN,
# to scan_out[k]. A flop's clock is traced back to a clock port through
# buffers, inverters and clock gates.
proc single_stage {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[single_stage $driver]} {
      set net [[$driver getFirstInput] getNet]
    } else {
      return none
    }
  }
  return none
}
# The scan flop and the chain's end reached from a net through buffers and
# inverters, which repair may have put in the chain
proc chain_successor {net target} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$target getNet] eq $net} {
      return end
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[single_stage $inst]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return ""
}
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set target [$block findBTerm "scan_out\[$index\]"]
  set flops {}
  while {[llength $flops] <= 100000} {
    set next [chain_successor $net $target]
    if {$next eq "end"} {
      return $flops
    }
    if {$next eq ""} {
      return {}
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return {}
}
set stitched 0
set problems {}
set chained 0
for {set index 0} {$index < 8} {incr index} {
  set chain [trace_chain $index]
  if {[llength $chain] == 0} {
    lappend problems "chain $index open"
    continue
  }
  incr stitched
  incr chained [llength $chain]
  set clocks [lsort -unique [lmap flop $chain {clock_root [$flop findITerm CLK]}]]
  set expected [expr {$index == 0 ? "fab_clk" : "core_clk"}]
  if {$clocks ne $expected} {
    lappend problems "chain $index clocks $clocks"
  }
  if {[string match */meta\$* [[lindex $chain end] getName]]} {
    lappend problems "chain $index ends on [[lindex $chain end] getName]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops chained"
}
verdict scan_chains [expr {[llength $problems] == 0}] "$stitched of 8 stitched, $chained flops [join [lrange $problems 0 4] {, }]"

# routing layers in the flow's settings
verdict routing_layers [expr {$min_routing_layer eq "M2" && $top_layer <= 7}] \
  "signals on $min_routing_layer to $max_routing_layer"

if {$failures} {
  puts "FAIL: $failures items"
  exit 1
}
puts "PASS"
