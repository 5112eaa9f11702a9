# Hand-off views of the routed block, one corner or one mode a session

source flow/scripts/corners.tcl

set views $build/views
file mkdir $views

foreach lef $lefs {
  read_lef $lef
}

# constraints of one mode
# VIEW_MODE (func or shift) writes that mode's constraints as signoff reads
# them, with the tree built, so port delays name their reference pins.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $results/6_final.odb
  set ::clock_tree_built 1

  # Names that match nothing stop the session. check_setup is not used,
  # because OpenSTA passes no edge through a clock gate whose SE is held at
  # 1, so in shift mode every register behind a gate reads as unconstrained.
  utl::teeStringBegin
  read_sdc constraints/$mode.sdc
  if {[regexp {STA-\d+} [utl::teeStringEnd]]} {
    error "constraints/$mode.sdc names objects that do not exist"
  }
  write_sdc -no_timestamp $views/oilfish_sce_$mode.sdc
  exit
}

# VIEW_CORNER (ss or ff) writes that corner's timing model, and at ss the
# abstract and the netlists.
set corner $::env(VIEW_CORNER)
foreach lib [dict get [list ss $libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results/6_final.odb

# port slews
# VIEW_PORT_SLEWS writes, for the corner, the transition that each input's
# driver gives it on the routed block. The model session reads them in
# place of the drivers.
set slews_file $build/objects/port_slews_$corner.tcl
if {[info exists ::env(VIEW_PORT_SLEWS)]} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $results/6_final.spef
  file mkdir [file dirname $slews_file]
  set file [open $slews_file w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        puts $file [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $rf $side \
          [get_property $port slew_${side}_$rf] $name]
      }
    }
  }
  close $file
  exit
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [string trimright [string trimright [format %.4f [expr {double($value) / $::dbu}]] 0] .]
}

proc rect {box} {
  return [rect_at [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_at {x0 y0 x1 y1} {
  return "RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

if {$corner eq "ss"} {
  # abstract
  # The tool's abstract gives the outline and the signal pins as placed. Its
  # supply pins and obstructions are replaced: the supply pins become the
  # M8 and M9 straps that the bumps feed, and M1 to M7 are blocked over the
  # whole block but the keep-out. The OVERLAP shapes give the outline
  # without the keep-out, so that the top can place and connect the monitor
  # there.
  set draft $build/objects/oilfish_sce_abstract.lef
  file mkdir [file dirname $draft]
  write_abstract_lef -bloat_occupied_layers $draft

  set keepout {}
  set top_layer [$tech findLayer M9]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top_layer} {
      lappend keepout $box
    }
  }
  if {[llength $keepout] != 1} {
    error "expected the keep-out as the one M9 obstruction, found [llength $keepout]"
  }
  set keepout [lindex $keepout 0]

  set signal_top [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set under_block {}
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING" && [$layer getRoutingLevel] <= $signal_top} {
      lappend under_block [$layer getName]
    } elseif {$type eq "CUT" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getType] eq "ROUTING" &&
              [[$layer getLowerLayer] getRoutingLevel] <= $signal_top} {
      lappend under_block [$layer getName]
    }
  }

  set supply_lines {}
  foreach {net use} {VDD POWER VSS GROUND} {
    set shapes [dict create M8 {} M9 {}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [dict exists $shapes [[$box getTechLayer] getName]]} {
          dict lappend shapes [[$box getTechLayer] getName] [rect $box]
        }
      }
    }
    lappend supply_lines "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    dict for {layer rects} $shapes {
      if {[llength $rects] == 0} {
        error "$net has no strap on $layer"
      }
      lappend supply_lines "      LAYER $layer ;"
      foreach line [lsort -unique $rects] {
        lappend supply_lines "        $line"
      }
    }
    lappend supply_lines "    END" "  END $net"
  }

  # the die less the keep-out, as the rectangle south of it and the one west of it
  set die [$block getDieArea]
  if {[$keepout xMax] != [$die xMax] || [$keepout yMax] != [$die yMax]} {
    error "the keep-out is not the die's north-east corner"
  }
  set outline [list [rect_at [$die xMin] [$die yMin] [$die xMax] [$keepout yMin]] \
    [rect_at [$die xMin] [$keepout yMin] [$keepout xMin] [$die yMax]]]
  set obstruction_lines [list "  OBS"]
  foreach layer [list OVERLAP {*}$under_block] {
    lappend obstruction_lines "    LAYER $layer ;"
    foreach line $outline {
      lappend obstruction_lines "     $line"
    }
  }
  lappend obstruction_lines "  END"

  set file [open $draft]
  set lines [split [read $file] \n]
  close $file
  set abstract {}
  set skip ""
  foreach line $lines {
    if {$skip ne ""} {
      if {$line eq $skip} {
        set skip ""
      }
      continue
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
      set skip "  END $net"
    } elseif {$line eq "  OBS"} {
      set skip "  END"
    } elseif {$line eq "END oilfish_sce"} {
      lappend abstract {*}$supply_lines {*}$obstruction_lines $line
    } else {
      lappend abstract $line
    }
  }
  set file [open $views/oilfish_sce.lef w]
  puts -nonewline $file [join $abstract \n]
  close $file

  # netlists
  # The routed netlist keeps every cell and its supply pins, as LVS at the
  # top wants it. The simulation netlist leaves out fill, taps and decap.
  write_verilog -include_pwr_gnd $views/oilfish_sce.v
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $views/oilfish_sce_sim.v
}

# timing model
# One corner is loaded, since with both the fast model gets the slow
# clock-to-output. Port drivers are left out of the constraints, because
# write_timing_model would add the clock port's driver to every arc. Each
# input takes its driver's transition instead, since with an ideal edge at
# core_clk the model's clock tree came out a few ps early.
set ::clock_tree_built 1
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
read_spef $results/6_final.spef
source $slews_file

set model $views/oilfish_sce_$corner.lib
write_timing_model -library_name oilfish_sce_$corner -cell_name oilfish_sce $model

# min analysis view
# The model has one clock-to-output arc for each output, from the longest
# path, which the top would also take for hold. A second library of the
# same cell, read for min analysis (read_liberty -min), gives each output
# the delay of its shortest path instead. A second arc in the same library
# does not serve, because OpenSTA maps both to the first one's model. The
# delays are taken as the model takes them, without derates and port loads.
unset_timing_derate
set_load 0 [all_outputs]
suppress_message STA 1010
set spread {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set arrival {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1] 0]
      if {$path ne ""} {
        lappend arrival [sta::time_sta_ui [$path data_arrival_time]]
      }
    }
    if {[llength $arrival] == 2} {
      dict set spread $name $rf [expr {[lindex $arrival 0] - [lindex $arrival 1]}]
    }
  }
}

set file [open $model]
set lines [split [read $file] \n]
close $file
set out {}
set pin ""
set timing_type ""
set group ""
set clocked {}
set shifted 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set timing_type ""
  }
  regexp {^\s*timing_type : (\w+);} $line -> timing_type
  regexp {^\s*(\w+)\([^)]*\) \{$} $line -> group
  if {[regexp {^library \((\w+)\)} $line -> name]} {
    set line "library (${name}_min) \{"
  } elseif {$timing_type in {rising_edge falling_edge} && [regexp {^cell_(rise|fall)$} $group -> rf] &&
            [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    if {![dict exists $spread $pin $rf]} {
      error "no shortest $rf path to $pin"
    }
    dict set clocked $pin 1
    set shift [dict get $spread $pin $rf]
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
    set line "$head[join $values ,]$tail"
    incr shifted
  }
  lappend out $line
}
set min_model $views/oilfish_sce_${corner}_min.lib
set file [open $min_model w]
puts -nonewline $file [join $out \n]
close $file
puts "$min_model: $shifted clock-to-output tables of [dict size $clocked] outputs set to the shortest path"
