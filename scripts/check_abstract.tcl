# Holds the hand-off abstract to the monitor's keep-out in the north-east corner.
# Usage: tclsh scripts/check_abstract.tcl <abstract.lef>

if {[llength $argv] != 1} {
  puts "ABSTRACT FAIL: usage: tclsh scripts/check_abstract.tcl <abstract.lef>"
  exit 1
}
set path [lindex $argv 0]
if {![file exists $path]} {
  puts "ABSTRACT FAIL: no $path"
  exit 1
}
set file [open $path]
set lines [split [read $file] \n]
close $file

# Coordinates are compared in units of 0.1 nm, so that sums of areas are exact.
proc units {value} {
  return [expr {round($value * 10000)}]
}

set keepout_size 25.0
set failures {}

# shapes by section
# Every line inside a pin's port or the obstructions must be a layer or a
# rectangle, so that no shape goes unread.
set size {}
set section ""
set layer ""
set shapes {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$first eq "SIZE"} {
    if {![regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      lappend failures "line $number: unreadable SIZE"
      continue
    }
    set size [list [units $width] [units $height]]
  } elseif {$first eq "PORT" || $first eq "OBS"} {
    set section [expr {$first eq "OBS" ? "OBS" : "PIN"}]
    set layer ""
  } elseif {$section ne ""} {
    if {$first eq "END"} {
      set section ""
    } elseif {$first eq "LAYER" && [llength $words] == 3 && [lindex $words 2] eq ";"} {
      set layer [lindex $words 1]
    } elseif {$first eq "RECT" && [llength $words] == 6 && [lindex $words 5] eq ";" && $layer ne ""} {
      lappend shapes [list $section $layer {*}[lmap value [lrange $words 1 4] {units $value}]]
    } else {
      lappend failures "line $number: unread geometry \"[string trim $line]\""
    }
  }
}
if {$size eq ""} {
  lappend failures "no SIZE"
  set size {0 0}
}
if {[llength $shapes] == 0} {
  lappend failures "no shapes"
}

lassign $size width height
set keepout [list [expr {$width - [units $keepout_size]}] [expr {$height - [units $keepout_size]}] $width $height]

proc overlaps {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# no pin and no obstruction inside the keep-out
# The OVERLAP shapes must lie in the outline and outside the keep-out, and
# without overlapping each other cover exactly the outline less the keep-out.
set inside 0
set overlap_area 0
set overlap_count 0
foreach shape $shapes {
  lassign $shape section layer x0 y0 x1 y1
  if {[overlaps $x0 $y0 $x1 $y1 $keepout]} {
    incr inside
    if {$inside <= 5} {
      lappend failures "$section shape on $layer overlaps the keep-out: [expr {$x0 / 1e4}] [expr {$y0 / 1e4}] [expr {$x1 / 1e4}] [expr {$y1 / 1e4}]"
    }
  }
  if {$layer eq "OVERLAP"} {
    incr overlap_count
    if {$section ne "OBS" || $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      lappend failures "OVERLAP shape outside the outline or outside OBS"
    }
    set overlap_area [expr {$overlap_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set overlap_boxes [lmap shape $shapes {expr {[lindex $shape 1] eq "OVERLAP" ? [lrange $shape 2 5] : [continue]}}]
for {set i 0} {$i < [llength $overlap_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $overlap_boxes]} {incr j} {
    if {[overlaps {*}[lindex $overlap_boxes $i] [lindex $overlap_boxes $j]]} {
      lappend failures "OVERLAP shapes $i and $j overlap each other"
    }
  }
}
set expected [expr {$width * $height - [units $keepout_size] * [units $keepout_size]}]
if {$overlap_count == 0} {
  lappend failures "no OVERLAP shape"
} elseif {$overlap_area != $expected} {
  lappend failures [format "OVERLAP shapes cover %.4f um2, the outline less the keep-out is %.4f um2" \
    [expr {$overlap_area / 1e8}] [expr {$expected / 1e8}]]
}

set keepout_um [lmap value $keepout {expr {$value / 1e4}}]
if {[llength $failures]} {
  foreach failure $failures {
    puts "ABSTRACT FAIL: $failure"
  }
  exit 1
}
puts [format "ABSTRACT PASS: %d shapes, none in the keep-out %s, and %d OVERLAP shapes of %.4f um2" \
  [llength $shapes] $keepout_um $overlap_count [expr {$overlap_area / 1e8}]]
