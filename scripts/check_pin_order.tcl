#!/usr/bin/env tclsh

if {$argc != 2} {
  puts "usage: check_pin_order.tcl LEF PINS"
  exit 2
}
lassign $argv lef_file pins_file
foreach file [list $lef_file $pins_file] {
  if {![file readable $file]} {
    puts "FAIL pin_order: $file not found"
    exit 1
  }
}

proc fail {message} {
  puts "FAIL pin_order: $message"
  exit 1
}

# pin shapes of the abstract
set channel [open $lef_file]
set width ""
set shapes {}
set pin ""
set layer ""
while {[gets $channel line] >= 0} {
  set words [string map {; ""} [string trim $line]]
  switch -- [lindex $words 0] {
    SIZE {
      set width [lindex $words 1]
      set height [lindex $words 3]
    }
    PIN {
      set pin [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin eq ""} continue
      lassign [lrange $words 1 4] x1 y1 x2 y2
      lappend shapes [list $pin $layer $x1 $y1 $x2 $y2]
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
    OBS {
      set pin ""
    }
  }
}
close $channel
if {$width eq "" || ![llength $shapes]} {
  fail "no outline or no pin in $lef_file"
}

# edge that a shape touches, or top for a strap inside the outline
proc edge {x1 y1 x2 y2} {
  global width height
  set tolerance 0.0005
  if {$x1 <= $tolerance} { return west }
  if {$x2 >= $width - $tolerance} { return east }
  if {$y1 <= $tolerance} { return south }
  if {$y2 >= $height - $tolerance} { return north }
  return top
}

set expected {}
foreach shape $shapes {
  lassign $shape pin layer x1 y1 x2 y2
  set x [format %.3f [expr {($x1 + $x2) / 2.0}]]
  set y [format %.3f [expr {($y1 + $y2) / 2.0}]]
  dict incr expected [list [edge $x1 $y1 $x2 $y2] $layer $x $y $pin]
}

# rows of the pin order file
set channel [open $pins_file]
gets $channel header
if {[lrange $header 0 4] ne {side layer x_um y_um pin}} {
  fail "unexpected header in $pins_file: $header"
}
set rows {}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
    fail "line $number of $pins_file not understood: $line"
  }
  lassign $line side layer x y pin
  lappend rows [list $side $layer [format %.3f $x] [format %.3f $y] $pin]
}
close $channel

# every shape listed once, at its edge, layer and position
set errors {}
set listed {}
foreach row $rows {
  dict incr listed $row
}
dict for {key count} $expected {
  set found [expr {[dict exists $listed $key] ? [dict get $listed $key] : 0}]
  if {$found != $count} {
    lappend errors "missing or moved: [join $key]"
  }
}
dict for {key count} $listed {
  if {![dict exists $expected $key] || [dict get $expected $key] != $count} {
    lappend errors "not in the LEF: [join $key]"
  }
}

# order along each edge, south to north and west to east, none on one spot
set previous {}
foreach row $rows {
  lassign $row side layer x y pin
  if {$side eq "top"} continue
  set along [expr {$side in {west east} ? $y : $x}]
  if {[dict exists $previous $side] && $along <= [dict get $previous $side]} {
    lappend errors "out of order on the $side edge: $pin at $along"
  }
  dict set previous $side $along
}

set signal_pins {}
set supply_shapes 0
foreach row $rows {
  if {[lindex $row 0] eq "top"} {
    incr supply_shapes
  } else {
    dict set signal_pins [lindex $row 4] 1
  }
}
if {[llength $errors]} {
  foreach error [lrange $errors 0 9] {
    puts $error
  }
  fail "[llength $errors] differences between $pins_file and $lef_file"
}
puts "pin order: [dict size $signal_pins] signal pins and $supply_shapes supply shapes match the LEF"
puts "PASS pin_order"
