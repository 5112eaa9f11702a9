# Floorplan: outline, SRAMs, keep-out, register-file fence and pins

source flow/scripts/flow.tcl

read_views
read_verilog $results/1_synth.v
link_design oilfish_sce
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# outline
# Utilization counts standard cells over the core less the SRAMs and the
# keep-out's part of it. The outline is sized with the whole keep-out
# reserved. The die is a 1.5:1 rectangle. The core starts four rows in from
# the die's lower-left corner, which is on both the site and the M1 track
# grid, and keeps at least that margin on the other sides.
set utilization 0.48
set aspect 1.5
set keepout_size 25.0
set site_width 0.054
set row_height 0.27
set margin [expr {4 * $row_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {$cell_area / $utilization + $macro_area + $keepout_size * $keepout_size}]

# die height in whole row pairs, so that the 1.5:1 die width stays on the
# manufacturing grid and the core has an even margin
set rows 2
while {1} {
  set die_height [expr {$rows * $row_height}]
  set die_width [expr {$aspect * $die_height}]
  set core_height [expr {$die_height - 2 * $margin}]
  set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
  if {$core_width * $core_height >= $core_target} {
    break
  }
  incr rows 2
}
# one step back when that lands nearer the target
set smaller_height [expr {$core_height - 2 * $row_height}]
set smaller_width [expr {floor(($aspect * ($die_height - 2 * $row_height) - 2 * $margin) / $site_width) * $site_width}]
if {$core_target - $smaller_width * $smaller_height < $core_width * $core_height - $core_target} {
  incr rows -2
  set die_height [expr {$rows * $row_height}]
  set die_width [expr {$aspect * $die_height}]
  set core_height $smaller_height
  set core_width $smaller_width
}
set core_x $margin
set core_y $margin
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# keep-out
# The monitor's square is the die's north-east corner, so it covers the
# core's corner and the margin beside it.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set keepout_in_core [expr {($core_x + $core_width - [lindex $keepout 0]) * ($core_y + $core_height - [lindex $keepout 1])}]

set core_area [expr {$core_width * $core_height}]
set start_utilization [expr {100 * $cell_area / ($core_area - $macro_area - $keepout_in_core)}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" $cell_area $macro_area $start_utilization]

# SRAMs
# Offsets are from the core's lower-left corner and snap to the site and row
# grid. Fakeram pins sit on the macro's left edge, so MY turns them east.
proc find_sram {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $wrapper/* [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM under $wrapper"
}

# Fakeram pins meet the M4 tracks only where the macro's y is a multiple of
# the M4 pitch. Each SRAM moves to the nearest such row inside the core, or
# the router finds no track through its pins.
proc place_sram {wrapper dx dy orient} {
  set inst [find_sram $wrapper]
  set x [expr {$::core_x + floor($dx / $::site_width + 1e-6) * $::site_width}]
  set row [expr {int(floor($dy / $::row_height + 1e-6))}]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set height [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
  set last_row [expr {int(floor(($::core_height - $height) / $::row_height + 1e-6))}]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set candidate [expr {$row + $step}]
    set y [expr {$::core_y + $candidate * $::row_height}]
    if {$candidate >= 0 && $candidate <= $last_row && [um $y] % $pitch == 0} {
      break
    }
  }
  if {[um $y] % $pitch != 0} {
    error "no row for $wrapper on the M4 track pitch"
  }
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  return $inst
}

set sram [find_sram u_in_bank0]
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set bundle [find_sram u_bundle_ram]
set bundle_width [expr {double([[$bundle getMaster] getWidth]) / $dbu}]
set bundle_height [expr {double([[$bundle getMaster] getHeight]) / $dbu}]

# channel widths: in front of an in-bank, between a mirrored pair, in front
# of the bundle SRAM, and between SRAMs that stand back to back
set inbank_channel 8.0
set pair_channel 10.0
set bundle_channel 12.0
set back_gap 2.0
set stack_gap 2.0

# in-banks at the west edge, one in each corner, stream-in pins between them
place_sram u_in_bank0 0 [expr {$core_height - $sram_height}] MY
place_sram u_in_bank1 0 0 MY

# subtables and read counts along the north edge in mirrored pairs
set north_y [expr {$core_height - $sram_height}]
set x [expr {$sram_width + $inbank_channel}]
place_sram u_sub0 $x $north_y MY
set x [expr {$x + $sram_width + $pair_channel}]
place_sram u_sub1 $x $north_y R0
set x [expr {$x + $sram_width + $back_gap}]
place_sram u_cnt0 $x $north_y MY
set x [expr {$x + $sram_width + $pair_channel}]
place_sram u_cnt1 $x $north_y R0
set x [expr {$x + $sram_width + $bundle_channel}]
place_sram u_bundle_ram $x [expr {$core_height - $bundle_height}] R0

# out-banks at the east edge, under the keep-out
set east_x [expr {$core_width - $sram_width}]
set y [expr {$core_height - $keepout_size - $stack_gap - $sram_height}]
place_sram u_out_bank0 $east_x $y R0
set y [expr {$y - $stack_gap - $sram_height}]
place_sram u_out_bank1 $east_x $y R0

# SRAM placement checks
set core_box [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMax] > [um [lindex $keepout 0]] && [$box yMax] > [um [lindex $keepout 1]]} {
    error "[$inst getName] overlaps the keep-out"
  }
  foreach other $srams {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# keep-out
# The monitor's corner takes no cells and no wires on any layer. It has no
# rows (below), so it needs no placement blockage, which the placer would
# also count against the register-file fence's room.
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {um $value}]
  }
}

# Rows stop 2 um short of every SRAM and of the keep-out, before the grid
# follows them.
cut_rows -halo_width_x 2 -halo_width_y 2
set keepout_left [um [expr {[lindex $keepout 0] - 2.0}]]
set keepout_bottom [um [expr {[lindex $keepout 1] - 2.0}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set origin [$row getOrigin]
  set sites [expr {($keepout_left - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# channels
# The channels in front of SRAM pins are kept free in global placement, so
# that repair and hold buffers find room there later. They are soft
# blockages here, and global placement swaps them for fixed cells, which
# it counts against the core outside the fences only.
proc channel_blockage {x1 y1 x2 y2} {
  create_blockage -soft -region [list [expr {$::core_x + $x1}] [expr {$::core_y + $y1}] \
    [expr {$::core_x + $x2}] [expr {$::core_y + $y2}]]
}
set north_bottom [expr {$core_height - $sram_height}]
channel_blockage $sram_width $north_bottom [expr {$sram_width + $inbank_channel}] $core_height
foreach pair {u_sub0 u_cnt0} {
  set box [[find_sram $pair] getBBox]
  set left [expr {double([$box xMax]) / $dbu - $core_x}]
  channel_blockage $left $north_bottom [expr {$left + $pair_channel}] $core_height
}
set box [[find_sram u_cnt1] getBBox]
set left [expr {double([$box xMax]) / $dbu - $core_x}]
channel_blockage $left [expr {$core_height - $bundle_height}] [expr {$left + $bundle_channel}] $core_height
set strip 2.0
foreach wrapper {u_in_bank0 u_in_bank1} {
  set box [[find_sram $wrapper] getBBox]
  channel_blockage $sram_width [expr {double([$box yMin]) / $dbu - $core_y}] \
    [expr {$sram_width + $strip}] [expr {double([$box yMax]) / $dbu - $core_y}]
}
foreach wrapper {u_out_bank0 u_out_bank1} {
  set box [[find_sram $wrapper] getBBox]
  channel_blockage [expr {$east_x - $strip}] [expr {double([$box yMin]) / $dbu - $core_y}] \
    $east_x [expr {double([$box yMax]) / $dbu - $core_y}]
}

# fences
# Cell area of a unit once its flops take their scan twins
proc unit_cells {prefix} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc scan_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
      set master [[ord::get_db] findMaster SDFH$drive$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

proc fence {name box cells} {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [scan_area $cells]
  set room [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts [format "fence %s: %d cells, %.1f um2 with scan, %.1f x %.1f um at (%.1f, %.1f), %.1f%% of the core, density %.1f%%" \
    $name [llength $cells] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 \
    [expr {100 * $room / $::core_area}] [expr {100 * $area / $room}]]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# The register file spans the band between the south edge and the north
# SRAMs. Its size follows from its own cells at the density at which it is
# planned to route. The three multiply-add units, whose only data are the
# register file's read and write ports, get fences of their own against it
# at the same density: one west of it and two stacked on its east side,
# from the south edge. The west column holds that unit's fence and, above
# it, the stream-in, memory-unit, add/subtract and tile logic; 32 um is
# the width at which that room, with the pocket between the in-banks,
# stays near 60% (doc/plan.rst). East of the units' fences a 12 um column
# is left along the out-banks for stream-out and the store unit. With 8 um
# the stream-out data registers were pushed under the south out-bank, and
# m_axis_tready reached them through 20 buffers in series (runs/place_5.rst).
set fence_density 0.60
# The register file's strips are sized at their own densities. At 60% each,
# repair filled them to 68 to 70% on average and to 85 to 97% in 5 um
# squares, and the router's last violations (520 after 14 iterations) all
# stood in the west strip between y 40 and 62 um, which besides its trees
# is crossed by the write data of mac2, the add/subtract units and the
# memory unit (runs/place_6.rst). The west strip is therefore sized at 50%.
set strip_density {west 0.50 core 0.60 east 0.60}
set west_width 32.0
set east_column 12.0
set regfile_cells [unit_cells u_compute/u_regfile/]
set regfile_area [scan_area $regfile_cells]
set band_bottom [expr {$core_y + 6 * $row_height}]
set band_top [expr {$core_y + $north_bottom - 2.0 - 2 * $row_height}]
set west_x [expr {$core_x + $sram_width + 2.0}]
set fence_x [expr {$core_x + [snap [expr {$sram_width + 2.0 + $west_width}] $site_width]}]
set fence_y [expr {$core_y + [snap [expr {$band_bottom - $core_y}] $row_height]}]
set fence_height [expr {floor(($band_top - $fence_y) / $row_height) * $row_height}]

# The register file's fence is split into three strips of the same height:
# the read trees of the ports whose units stand west of it, the entries with
# their write logic, and the read trees of the ports whose units stand east
# of it. In one fence the placer put the roots of all 15 trees in its middle,
# where the 465 read nets and the trees' own wires met (runs/place_6.rst).
# A tree is the logic in the fan-in of a port's read data up to the flops,
# and its select and bypass flops when no other port reads them. Ports 6 to
# 8 are mac2's and 9 to 12 the add/subtract units', which the placer puts
# west beside the memory unit; 0 to 5 are mac0's and mac1's, and 13 and 14
# the store unit's, beside the out-banks (sce_pkg's read-port numbers).
set west_ports {6 7 8 9 10 11 12}
set east_ports {0 1 2 3 4 5 13 14}
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]}]
}
proc read_ports {} {
  set ports {}
  set width 31
  foreach port [concat $::west_ports $::east_ports] {
    set todo {}
    for {set bit 0} {$bit < $width} {incr bit} {
      set net [$::block findNet "u_compute/read_data\\\[[expr {$port * $width + $bit}]\\\]"]
      if {$net eq "NULL"} {
        error "no net for bit $bit of read port $port"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend todo [$iterm getInst]
        }
      }
    }
    while {[llength $todo]} {
      set inst [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      set name [$inst getName]
      if {![string match u_compute/u_regfile/* $name] || [info exists seen($port,$name)]} {
        continue
      }
      set seen($port,$name) 1
      dict lappend ports $name $port
      if {[is_register $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend todo [$driver getInst]
          }
        }
      }
    }
  }
  return $ports
}
set ports_of [read_ports]
set strips {west {} core {} east {}}
foreach inst $regfile_cells {
  set side core
  if {[dict exists $ports_of [$inst getName]]} {
    set ports [lsort -unique [dict get $ports_of [$inst getName]]]
    if {[llength $ports] == 1} {
      set side [expr {[lindex $ports 0] in $west_ports ? "west" : "east"}]
    }
  }
  dict lappend strips $side $inst
}
set x $fence_x
foreach side {west core east} {
  set cells [dict get $strips $side]
  set width [snap [expr {[scan_area $cells] / [dict get $strip_density $side] / $fence_height}] $site_width]
  if {[llength $cells] == 0 || $width <= 0} {
    error "the register file's $side strip is empty"
  }
  fence regfile_$side [list $x $fence_y [expr {$x + $width}] [expr {$fence_y + $fence_height}]] $cells
  set x [expr {$x + $width}]
}
set fence_width [expr {$x - $fence_x}]
if {$fence_width * $fence_height > 0.30 * $core_area} {
  error "the register-file fence exceeds 30% of the core"
}
set fence_east $x

# A unit's fence is as wide as its room and as tall as its cells need,
# counted without the synthesis buffers, which global placement removes
# before it starts.
proc unit_fence {unit x1 y1 x2} {
  set cells [unit_cells u_compute/$unit/]
  set kept {}
  foreach inst $cells {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend kept $inst
    }
  }
  set height [expr {ceil([scan_area $kept] / $::fence_density / ($x2 - $x1) / $::row_height) * $::row_height}]
  fence $unit [list $x1 $y1 $x2 [expr {$y1 + $height}]] $cells
  return [expr {$y1 + $height}]
}
set east_end [expr {$core_x + $east_x - 2.0 - $east_column}]
unit_fence u_mac2 $west_x $fence_y $fence_x
set y [unit_fence u_mac0 $fence_east $fence_y $east_end]
unit_fence u_mac1 $fence_east $y $east_end

# room left for the cells outside the fences, in rows and outside the
# channels
proc row_area {box} {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach row [$::block getRows] {
    set rect [$row getBBox]
    set dx [expr {min($x2, [$rect xMax]) - max($x1, [$rect xMin])}]
    set dy [expr {min($y2, [$rect yMax]) - max($y1, [$rect yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy / $::dbu / $::dbu}]
    }
  }
  return $area
}
set core_rows [row_area [list -inf -inf inf inf]]
set room $core_rows
set fenced_area 0.0
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    set room [expr {$room - [row_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
  }
  set fenced_area [expr {$fenced_area + [scan_area [$group getInsts]]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set room [expr {$room - [row_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
}
set other_area [expr {[scan_area [$block getInsts]] - $macro_area - $fenced_area}]
puts [format "outside the fences: %.1f um2 of rows for %.1f um2 of cells with scan (%.1f%%)" \
  $room $other_area [expr {100 * $other_area / $room}]]
puts [format "all rows: %.1f um2 for %.1f um2 of cells with scan (%.1f%%)" \
  $core_rows [expr {$other_area + $fenced_area}] [expr {100 * ($other_area + $fenced_area) / $core_rows}]]

# pins
# Each group is spread evenly along its edge, in bus order, on the layer's
# tracks. Stream out is on M6, which passes over the out-banks.
proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db_block] getTech] findLayer $layer]]
  if {[[[[ord::get_db_block] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [list [$grid getGridY]]
  }
  return [list [$grid getGridX]]
}

set pin_length 0.4

proc spread_pins {pattern side layer first last {middle ""}} {
  global pin_length
  set names [lsort -dictionary [lmap term [get_ports $pattern] {get_full_name $term}]]
  # a pin that enables the whole group goes to its middle
  if {$middle ne ""} {
    set at [lsearch -exact $names $middle]
    if {$at < 0} {
      error "no port $middle in $pattern"
    }
    set names [lreplace $names $at $at]
    set names [linsert $names [expr {[llength $names] / 2}] $middle]
  }
  set tracks [lindex [track_grid $layer] 0]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set target [um [expr {$first + $index * $step}]]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    set position [expr {double($best) / $::dbu}]
    set width [expr {double([[[[ord::get_db_block] getTech] findLayer $layer] getWidth]) / $::dbu}]
    switch $side {
      west  { set location [list 0 $position]; set size [list $pin_length $width] }
      east  { set location [list [expr {double([$die xMax]) / $::dbu}] $position]; set size [list $pin_length $width] }
      south { set location [list $position 0]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set inbank1_top [expr {$core_y + $sram_height}]
set inbank0_bottom [expr {$core_y + $core_height - $sram_height}]
spread_pins s_axis_* west M4 [expr {$inbank1_top + 3.0}] [expr {$inbank0_bottom - 3.0}]

set outbank1_bottom [expr {double([[[find_sram u_out_bank1] getBBox] yMin]) / $dbu}]
set outbank0_top [expr {double([[[find_sram u_out_bank0] getBBox] yMax]) / $dbu}]
# m_axis_tready enables all 128 stream-out data registers, which follow
# their pins along the edge, so it stands in the middle of the group, where
# its enable reaches both ends in half the distance (runs/place_5.rst).
spread_pins m_axis_* east M6 [expr {$outbank1_bottom + 2.0}] [expr {$outbank0_top - 2.0}] m_axis_tready

# south edge, west to east: scan inputs and test controls, the core clock and
# reset, AHB-Lite, the fabric clock and reset, scan outputs
set south_left [expr {$core_x + $sram_width + 8.0}]
set south_right [expr {$east_x + $core_x - 4.0}]
set south_step [expr {($south_right - $south_left) / 10.0}]
spread_pins {scan_in* scan_en test_mode} south M5 $south_left [expr {$south_left + $south_step}]
spread_pins {core_clk core_rst_n} south M5 [expr {$south_left + 1.5 * $south_step}] [expr {$south_left + 1.7 * $south_step}]
spread_pins ahb_* south M5 [expr {$south_left + 2.2 * $south_step}] [expr {$south_left + 7.8 * $south_step}]
spread_pins {fab_clk fab_rst_n} south M5 [expr {$south_left + 8.3 * $south_step}] [expr {$south_left + 8.5 * $south_step}]
spread_pins scan_out* south M5 [expr {$south_left + 9.0 * $south_step}] $south_right

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] has no place"
  }
}

save_stage 2_1_floorplan
