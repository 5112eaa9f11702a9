# Clock trees for core_clk and fab_clk, then setup and hold repair at both
# corners with the tree's latencies

source flow/scripts/corners.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_restitch.tcl

load_corner_stage 3_4_place 0
estimate_parasitics -placement

# Signoff limits clock-pin slew to 60 ps at the typical corner. The tree is
# built to that figure at the slow corner, so it holds at every corner.
set_max_transition 60 -clock_path [all_clocks]

# SRAM clock gates
# The placer puts each SRAM wrapper's clock gate beside its enable logic,
# up to 110 um from the SRAM, and the clock pin then needed a chain of
# split buffers (466 ps of latency at SS against 388 ps for the registers).
# Each gate moves beside its SRAM's clock pin instead, and its enable takes
# the long wire.
foreach pin [get_pins */u_macro/clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set gate [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$iterm getAvgXY] found x y
  set macro [[$iterm getInst] getBBox]
  set step [expr {round(3.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {$x - $step}]
  } else {
    set x [expr {$x + $step}]
  }
  $gate setLocation $x $y
}
detailed_placement -max_displacement {2000 400}

# clock nets
# Every net of the clock network is marked as a clock net: the clock ports'
# nets, and the input and output of every clock gate, the SRAMs' among
# them. The split of long clock wires below reads only nets so marked. Up
# to release 1.1 the placer's own repair, kept in the database, had marked
# them; with that repair virtual they stayed signal nets, the split passed
# over the nine SRAM clocks, and each ICGx2 drove its SRAM's clock pin
# alone at 122 ps of slew at SS (runs/place_5.rst).
foreach port {core_clk fab_clk} {
  [[[ord::get_db_block] findBTerm $port] getNet] setSigType CLOCK
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach pin {CLK GCLK} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        $net setSigType CLOCK
      }
    }
  }
}

# clock trees
# Every SRAM clock comes from its wrapper's clock gate, which is a sink of
# the register tree, so the SRAMs need no tree of their own. Leaf clusters
# of at most 25 um gave a shorter tree than the default (359 against 372 ps
# at the slow corner) and a tenth less hold to repair.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 25 \
  -apply_ndr none \
  -repair_clock_nets
report_cts -out_file $reports/4_1_cts.cts.txt

# port drivers
# Each clock port sits on the south edge, up to 130 um from the tree's root
# buffer, and the port's driving cell gave 122 ps of slew at the root's
# input. A BUFx16f beside the port drives that wire instead.
set block [ord::get_db_block]
foreach port {core_clk fab_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  set iterm [sta::sta_to_db_pin [lindex $loads 0]]
  insert_buffer -net $port -load_pins $loads -buffer_cell $clock_root_buffer \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port
  [$iterm getNet] setSigType CLOCK
}

# long clock wires
# The tree builder splits a gated clock's sinks coarsely and can leave a
# long net behind a clock gate. Signoff limits clock-pin slew to 60 ps at
# the typical corner. A net with a pin over that figure at the slow corner
# has its loads split in two at the widest gap between them.
#
# Where a tree buffer drives the net, the part farther from it moves to a
# copy of that buffer, fed from the same net and placed halfway to the
# part's centre, so that no stage is added. Up to release 1.0 each part
# got a new buffer in series instead, which put one stage more on that
# branch than on its neighbours: the split branch of mac2's gated tree came
# 35 ps after the rest of the group (runs/route_8.rst). Nets that a clock
# gate or a port buffer drives, and single loads, still get a buffer in
# series at each part's centre, or halfway from the driver for a single
# load; that serves each SRAM, whose clock pin is more than its ICGx2 gate
# can drive, and the wire from each clock port to its root.
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc split_clock_net {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] ok x0 y0
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }

  # the widest gap along either axis
  set groups [list $loads]
  if {[llength $loads] > 1} {
    set best 0
    foreach axis {1 2} {
      set sorted [lsort -integer -index $axis $loads]
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $best} {
          set best $gap
          set groups [list [lrange $sorted 0 [expr {$i - 1}]] [lrange $sorted $i end]]
        }
      }
    }
  }

  set master [expr {$driver ne "" ? [[[$driver getInst] getMaster] getName] : ""}]
  if {[llength $groups] == 2 && [string match BUF* $master] &&
      ![string match *port_buffer* [[$driver getInst] getName]]} {
    set far ""
    set far_distance -1.0
    foreach group $groups {
      set x1 0.0
      set y1 0.0
      foreach load $group {
        lassign $load iterm x y
        set x1 [expr {$x1 + $x / double([llength $group])}]
        set y1 [expr {$y1 + $y / double([llength $group])}]
      }
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $group [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}]]
      }
    }
    lassign $far group x1 y1
    clone_clock_buffer [$driver getInst] [lmap load $group {lindex $load 0}] $x1 $y1
    puts "clock net [$net getName]: [llength $group] of [llength $loads] loads moved to a copy of its driver at [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
    return 1
  }
  if {!$::split_in_series} {
    return 0
  }

  foreach group $groups {
    set x1 0.0
    set y1 0.0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      set x1 [expr {$x1 + $x / double([llength $group])}]
      set y1 [expr {$y1 + $y / double([llength $group])}]
      lappend pins [pin_of $iterm]
    }
    if {[llength $group] == 1} {
      set x1 [expr {($x0 + $x1) / 2}]
      set y1 [expr {($y0 + $y1) / 2}]
    }
    lassign [inside_core $x1 $y1] x1 y1
    set location [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -location $location -buffer_name clock_split -net_name clock_split_net
    [[lindex $group 0 0] getNet] setSigType CLOCK
    puts "clock net [$net getName]: [llength $group] loads behind a buffer at $location"
  }
  return 1
}

# A copy of a clock buffer, on the same input net, that drives the given
# loads from a new net
set ::clock_clones 0
proc clone_clock_buffer {inst loads x y} {
  set block [ord::get_db_block]
  while {[$block findInst clock_clone$::clock_clones] ne "NULL" ||
         [$block findNet clock_clone_net$::clock_clones] ne "NULL"} {
    incr ::clock_clones
  }
  set name clock_clone$::clock_clones
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block clock_clone_net$::clock_clones]
  $net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [inside_core $x $y] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  # The copy is made in the database, which leaves the parasitics of its
  # nets invalid. The next insert_buffer of the same round stopped on that
  # (EST-0104), so they are estimated again here.
  estimate_parasitics -placement
}

# A point moved into the core area, so that a copy or a split buffer placed
# halfway from a tree buffer beside a port stays on the rows.
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, round($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, round($y)))}]
  return [list $x $y]
}

proc split_clock_wires {limit} {
  set nets {}
  foreach item [clock_pin_slews] {
    lassign $item iterm slew
    if {$slew > $limit && [lsearch -exact $nets [$iterm getNet]] < 0} {
      lappend nets [$iterm getNet]
    }
  }
  set count 0
  foreach net $nets {
    incr count [split_clock_net $net]
  }
  return $count
}

# The clocks are propagated through the built tree for the split. Read
# back in the same session, the slews after a split stay on some nets those
# from before it, even with the delays invalidated: on the database of
# release 1.0's placement, mac2's split net still read 75.0 ps at its 14
# leaf buffers, as before the split, where a new session on the same layout
# read 49.1 ps (runs/route_8.rst). Up to release 1.0 the split ran three
# rounds on such reads, and each round put one more BUFx12 in series ahead
# of the same loads: three on one branch of mac2's gated tree and on one
# leaf of the ungated registers, which then came 70 and 50 ps after the
# rest of their groups, and five ahead of two SRAMs in route_5. Buffers in
# series are therefore added in the first round only. Later rounds only
# move loads to copies of their driver, which adds no stage where a read is
# stale. Global route reads the slews again in a session of its own.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set ::split_in_series [expr {$round == 0}]
  set count [split_clock_wires 60.0]
  puts "clock nets split in round [expr {$round + 1}]: $count"
  global_connect
  estimate_parasitics -placement
  if {$count == 0} {
    break
  }
}

# registers on tree nets
# The tree builder hangs a lone register on a net of the tree's upper
# levels now and then, one stage short of its group's leaves. After the
# split above, mac2's digits_low_sum[14] and the ungated hb_wdata[218]
# came 50 to 60 ps before the rest of their groups (runs/route_8.rst). Each
# such register gets a leaf buffer of its own beside it.
proc tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] &&
                [regexp {^(clkbuf_|clock_clone|clock_split|delaybuf_)} [$inst getName]]}]
}
set lone {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      incr tree
    } elseif {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$tree > 0} {
    lappend lone {*}$registers
  }
}
foreach iterm $lone {
  lassign [[$iterm getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -load_pins [pin_of $iterm] -buffer_cell [lindex $clock_buffers 0] \
    -location $location -buffer_name clock_leaf -net_name clock_leaf_net
  [$iterm getNet] setSigType CLOCK
  puts "register [[$iterm getInst] getName] on a tree net: a leaf buffer of its own at $location"
}
estimate_parasitics -placement

# The chains are restitched once the leaves are final, so that each
# chain's ends are chosen on the arrivals that the tree keeps.
restitch_by_leaf

# SRAM clock drivers, which should be their own gates
foreach pin [get_pins */u_macro/clk] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts "SRAM clock: [get_full_name $pin] from [get_full_name $driver]"
}

# The tree's buffers are legalised before repair, so that repair sees
# their final wires.
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# Port delays move to the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
scan_enable_hold_only
estimate_parasitics -placement
report_corners 4_1_cts_before_repair

# setup and hold repair
# The HB delay cells are freed for hold repair. One of them takes the place
# of two or three BUFx2, which cut the hold buffers from 4,600 to 1,500 and
# the legaliser's moves with them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 30 -hold -hold_margin $hold_margin -repair_tns 100 -max_utilization 80

# Hold buffers crowd the areas around the SRAM inputs and the host and
# stream-out registers, where the default reach of 27 um left cells without
# a site. Legalisation moved cells by 2 um on average and undid the repair
# (+0.8 to -26.4 ps), so a second round repairs what it broke.
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -hold -hold_margin $hold_margin -repair_tns 100 -max_utilization 80
detailed_placement -max_displacement {2000 400}
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_corners 4_1_cts
report_checks -path_delay min_max -to [get_pins */u_macro/*] -format full_clock_expanded -digits 1 \
  > $reports/4_1_cts.sram.txt
save_stage 4_1_cts
