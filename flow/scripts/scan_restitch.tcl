# Chains after the clock tree
# Shift hold is missed where a flop feeds the SI of a flop on another clock
# leaf, since the leaves differ by up to the tree's skew. Each chain keeps
# its flops, ports and synchroniser pairs, and its order is redone leaf by
# leaf, so that only the step from one leaf to the next needs hold repair.
# Its first and last flops are registers on port paths, which signoff holds
# near the clock's mean arrival, so they are taken from the leaves nearest
# that mean.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The SI pins and scan-out ports that a net reaches through buffers only
proc scan_loads {net buffers_var} {
  upvar $buffers_var buffers
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[is_buffer $inst]} {
          lappend buffers $inst
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
    }
    set nets $next
  }
  return $found
}

proc chain_flops {index buffers_var} {
  upvar $buffers_var buffers
  set block [ord::get_db_block]
  set net [[scan_port_net "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set loads [scan_loads $net buffers]
    if {[llength $loads] != 1} {
      error "chain $index: [llength $loads] scan loads after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        error "chain $index ends at [$load getName]"
      }
      return $flops
    }
    set flop [$load getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# The pin that takes the last flop's output to the scan-out port: the port
# itself, or the input of the buffer chain in front of it as far back as
# the chain serves the port alone. Repair may have put buffers on the last
# flop's functional net that also feed the port, and those keep their input.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc chain_tail {index last} {
  set net [[$last findITerm QN] getNet]
  set sink [scan_port_net "scan_out\[$index\]"]
  while {1} {
    set current [$sink getNet]
    if {$current eq $net || [sinks $current] > 1} {
      return $sink
    }
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      error "chain $index: no buffer path from [$last getName] to its port"
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
      }
    }
  }
}

# Clock arrival at each register of a clock, at the slow corner, and their
# mean. Signoff holds every register on a port path within 5% of the period
# of that mean, and a chain's first and last flop are on port paths in every
# mode (scan_in to SI, QN to scan_out).
proc clock_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      dict set latencies [[[sta::sta_to_db_pin $pin] getInst] getName] $late
    }
  }
  if {[dict size $latencies] == 0} {
    error "no clock arrival at the registers of $clock"
  }
  set values [dict values $latencies]
  return [list $latencies [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc flop_latency {flop latencies} {
  set name [$flop getName]
  if {![dict exists $latencies $name]} {
    error "no clock arrival at $name"
  }
  return [dict get $latencies $name]
}

# members of a leaf in the order of nearest steps from a point
proc walk_leaf {members point_var} {
  upvar $point_var point
  set order {}
  while {[llength $members]} {
    set index 0
    set best_distance inf
    set position 0
    foreach flop $members {
      lassign [inst_point $flop] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set index $position
      }
      incr position
    }
    set flop [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend order $flop
    set point [inst_point $flop]
  }
  return $order
}

# The chain opens on the leaf whose mean arrival is nearest the clock's
# mean and closes on the next nearest, so that its first and last flops
# are near the mean. Leaves that hold a synchroniser stage are not chosen
# for either end, because keep_synchronisers moves those flops. The other
# leaves follow by nearest steps.
proc leaf_order {flops latencies mean} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set stages {}
  foreach flop $flops {
    if {[string match */meta\$* [$flop getName]]} {
      lappend stages $flop [second_stage $flop]
    }
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set synchroniser 0
    set sum 0.0
    foreach flop $members {
      if {$flop in $stages} {
        set synchroniser 1
      }
      set sum [expr {$sum + [flop_latency $flop $latencies]}]
    }
    if {!$synchroniser} {
      lappend ranked [list $leaf [expr {abs($sum / [llength $members] - $mean)}]]
    }
  }
  set ranked [lsort -real -index 1 $ranked]
  set head ""
  set tail ""
  if {[llength $ranked] >= 1 && [dict size $leaves] >= 2} {
    set head [lindex $ranked 0 0]
  }
  if {[llength $ranked] >= 2} {
    set tail [lindex $ranked 1 0]
  }

  set order {}
  set point [inst_point [lindex $flops 0]]
  if {$head ne ""} {
    lappend order {*}[walk_leaf [dict get $leaves $head] point]
    dict unset leaves $head
  }
  set last {}
  if {$tail ne ""} {
    set last [dict get $leaves $tail]
    dict unset leaves $tail
  }
  while {[dict size $leaves]} {
    # the nearest flop of any leaf opens the next leaf
    set best ""
    set best_distance inf
    dict for {leaf members} $leaves {
      foreach flop $members {
        lassign [inst_point $flop] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    lappend order {*}[walk_leaf $members point]
  }
  lappend order {*}[walk_leaf $last point]
  return $order
}

# Every input pin but SI, and every port, keeps its net, apart from the one
# pin a chain that feeds its scan-out port
proc functional_connections {} {
  set connections {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        dict set connections "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      dict set connections [$bterm getName] [[$bterm getNet] getName]
    }
  }
  return $connections
}

proc restitch_by_leaf {} {
  set block [ord::get_db_block]
  set connections [functional_connections]
  set tails {}
  set buffers {}
  set moved 0
  set before 0
  set after 0
  # arrivals through the built tree
  set_propagated_clock [all_clocks]
  set clock_data {}
  foreach clock [all_clocks] {
    dict set clock_data [get_name $clock] [clock_latencies $clock]
  }
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops [chain_flops $chain buffers]
    set tail [chain_tail $chain [lindex $flops end]]
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set clock ""
    dict for {name data} $clock_data {
      if {[dict exists [lindex $data 0] [[lindex $flops 0] getName]]} {
        set clock $name
      }
    }
    if {$clock eq ""} {
      error "chain $chain: [[lindex $flops 0] getName] has no clock arrival"
    }
    lassign [dict get $clock_data $clock] latencies mean
    set order [keep_synchronisers [leaf_order $flops $latencies $mean]]
    if {[llength $order] != [llength $flops]} {
      error "chain $chain: [llength $order] flops reordered of [llength $flops]"
    }
    set ends {}
    foreach flop [list [lindex $flops 0] [lindex $flops end] [lindex $order 0] [lindex $order end]] {
      lappend ends [expr {[flop_latency $flop $latencies] - $mean}]
    }
    puts [format "chain %d (%s, mean %.1f ps): first and last flop %+.1f and %+.1f ps from the mean, were %+.1f and %+.1f ps" \
      $chain $clock $mean {*}[lrange $ends 2 3] {*}[lrange $ends 0 1]]
    foreach list [list $flops $order] var {before after} {
      set previous ""
      foreach flop $list {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $var
        }
        set previous $leaf
      }
    }
    set net $head
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
        incr moved
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {[string match *dbBTerm* $tail]} {
      lappend tails [$tail getName]
    } else {
      lappend tails "[[$tail getInst] getName]/[[$tail getMTerm] getName]"
    }
    $tail disconnect
    $tail connect $net
  }

  # buffers left without a load
  set removed 0
  set again 1
  set names [lsort -unique [lmap inst $buffers {$inst getName}]]
  while {$again} {
    set again 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set out [[$inst getFirstOutput] getNet]
      if {[llength [$out getBTerms]] == 0 && [llength [$out getITerms]] == 1} {
        foreach iterm [$inst getITerms] {
          lappend tails "$name/[[$iterm getMTerm] getName]"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set again 1
      }
    }
  }
  set connections_after [functional_connections]
  dict for {pin net} $connections {
    if {$pin ni $tails && (![dict exists $connections_after $pin] || [dict get $connections_after $pin] ne $net)} {
      error "restitching moved $pin off $net"
    }
  }
  puts "scan chains by clock leaf: $moved SI pins rewired, leaf changes $before before and $after after, $removed buffers removed"
}
