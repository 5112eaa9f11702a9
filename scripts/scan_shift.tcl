# Netlist and traced scan chains of a database, for the shift simulation.
# Usage: DB=<odb> OUT=<folder> openroad -exit scripts/scan_shift.tcl

source flow/scripts/flow.tcl
set_thread_count 4

foreach lef $lefs {
  read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# netlist without taps, fill and decap
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out/netlist.v

# cell views for the models, without the SRAMs
set file [open $out/libs.txt w]
puts $file [join [lsearch -all -inline -not $libs */fakeram*] \n]
close $file

# chain tracing
# A chain runs from scan_in[k] through buffers and inverters to SI, from the
# flop's QN to the next SI, and so on to scan_out[k]. Every SDFH flop inverts,
# because it has only QN.
proc buffer_stage {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# The next chain flop, or "end", seen from a net, with the inversions on the way
proc next_link {net target} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$target getNet] eq $net} {
      return [list end $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $inversions]
      }
      if {[buffer_stage $inst]} {
        lappend queue [list [[$inst getFirstOutput] getNet] [expr {$inversions + [inverting $inst]}]]
      }
    }
  }
  return [list open $inversions]
}

set chains 8
set limit [llength [$block getInsts]]
set failures 0
set on_chain {}
set lines {}
for {set index 0} {$index < $chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set target [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $target eq "NULL"} {
    puts "FAIL chain $index: no scan_in or scan_out port"
    incr failures
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set inversions 0
  set state open
  while {$flops <= $limit} {
    lassign [next_link $net $target] link count
    incr inversions $count
    if {$link in {end open}} {
      set state $link
      break
    }
    if {[dict exists $on_chain $link]} {
      set state "loops or joins chain [dict get $on_chain $link] at [$link getName]"
      break
    }
    dict set on_chain $link $index
    incr flops
    incr inversions
    set net [[$link findITerm QN] getNet]
  }
  if {$state ne "end"} {
    puts "FAIL chain $index: $state after $flops flops"
    incr failures
    continue
  }
  puts [format "chain %d: %d flops, %d inversions" $index $flops $inversions]
  lappend lines "$index $flops [expr {$inversions % 2}]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {[dict size $on_chain] != $scan_flops} {
  puts "FAIL [dict size $on_chain] of $scan_flops scan flops are on a chain"
  incr failures
}

set file [open $out/chains.txt w]
puts $file [join $lines \n]
close $file
if {$failures} {
  exit 1
}
