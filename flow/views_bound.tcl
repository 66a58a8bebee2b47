source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/port_figures.tcl

# One corner a session. The first pass takes the model of write_timing_model,
# the second the result of the first, and writes the hand-off model.
set corner $::env(VIEW_CORNER)
set pass $::env(VIEW_PASS)
set tag [dict get {slow ss fast ff} $corner]
set views $build/views
set source [dict get [list first $build/tmp/nashira_rtu_${tag}_raw.lib second $build/tmp/nashira_rtu_${tag}_first.lib] $pass]
set target [dict get [list first $build/tmp/nashira_rtu_${tag}_first.lib second $views/nashira_rtu_$tag.lib] $pass]

# Each arc is placed this far on the pessimistic side of the block, so that
# rounding in the tables never leaves a port optimistic.
set spare 0.3

set targets {}
set channel [open $build/tmp/views_block_$corner.txt]
while {[gets $channel line] >= 0} {
  lassign $line name check clock transition value
  dict set targets [list $name $check $clock $transition] $value
}
close $channel

proc timing_groups {text} {
  set groups {}
  set depth 0
  foreach line [split $text \n] {
    if {$depth == 0} {
      if {[regexp {^\s*timing\(\) \{} $line]} {
        set depth 1
        set group [list $line]
      } else {
        lappend groups [list text $line]
      }
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      lappend groups [list timing [join $group \n]]
    }
  }
  return $groups
}

proc shift_values {text kinds offset} {
  set result {}
  set kind ""
  foreach line [split $text \n] {
    regexp {^\s*(\w+)\(\w*\) \{} $line -> kind
    if {$kind in $kinds && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}] ,]
      set line $head$numbers$tail
    }
    lappend result $line
  }
  return [join $result \n]
}

set channel [open $source]
set library [read $channel]
close $channel
regsub {^/\* written by [^\n]*\n} $library {} library

# First pass: clock insertion from the block's early and late arrival at its
# clock pins, and a copy of every clock-to-output arc for the shortest path.
# OpenSTA merges timing groups that agree in pins, type and condition, so the
# two copies differ in sdf_cond. Both hold in func, with scan_en low.
if {$pass eq "first"} {
  set lines {}
  set pin ""
  foreach item [timing_groups $library] {
    lassign $item kind text
    if {$kind eq "text"} {
      regexp {^\s*pin\("([^"]+)"\)} $text -> pin
      lappend lines $text
      continue
    }
    regexp {timing_type : (\w+);} $text -> type
    switch $type {
      min_clock_tree_path - max_clock_tree_path {
        set side [string range $type 0 2]
        foreach transition {rise fall} {
          set value [dict get $targets [list $pin insertion_$side - $transition]]
          set pattern [format {(cell_%s\(scalar\) \{\s*values\(")[^"]*} $transition]
          regsub $pattern $text "\\1[format %.5f $value]" text
        }
        lappend lines $text
      }
      rising_edge {
        set heading "timing_type : rising_edge;"
        set indent [string repeat " " 8]
        lappend lines [string map [list $heading "$heading\n${indent}when : \"!scan_en\";\n${indent}sdf_cond : \"scan_en == 1'b0\";"] $text]
        lappend lines [string map [list $heading "$heading\n${indent}when : \"!scan_en\";\n${indent}sdf_cond : \"!scan_en\";"] $text]
      }
      default {
        lappend lines $text
      }
    }
  }
  set library [join $lines \n]
}
set measured $build/tmp/nashira_rtu_${tag}_$pass.measured.lib
set channel [open $measured w]
puts -nonewline $channel $library
close $channel

# the model alone in a one-instance top with the hand-off constraints
suppress_message STA 1212
suppress_message STA 1111
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/nashira_rtu.lef
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $tag]_nldm_${date}.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_[string toupper $tag]_nldm_220123.lib
}
read_liberty -corner $corner $measured

set buses {}
foreach mterm [[[ord::get_db] findMaster nashira_rtu] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set base [$mterm getName]
  set index ""
  regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> base index
  dict set directions $base [string tolower [$mterm getIoType]]
  dict lappend buses $base $index
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[lindex $indices 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $build/tmp/nashira_rtu_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module nashira_rtu_wrapper ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  nashira_rtu u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design nashira_rtu_wrapper

# The port delays count from the clock pin, since the reference registers
# are inside the model. The register files' derate has no cell to act on,
# and the model's arcs already carry the block's own derate.
set channel [open $views/nashira_rtu_func.sdc]
set constraints [read $channel]
close $channel
regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $constraints {} constraints
regsub -all -line {^(current_design .*|.*fakeregfile_128x64.*)$} $constraints {} constraints
append constraints "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */nashira_rtu\]\n"
append constraints "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */nashira_rtu\]\n"
set wrapper_sdc $build/tmp/nashira_rtu_wrapper_$corner.sdc
set channel [open $wrapper_sdc w]
puts $channel $constraints
close $channel
read_sdc $wrapper_sdc

set figures $build/tmp/views_model_${corner}_$pass.txt
set channel [open $figures w]
port_figures $channel
close $channel
set model {}
set channel [open $figures]
while {[gets $channel line] >= 0} {
  lassign $line name check clock transition value
  dict set model [list $name $check $clock $transition] $value
}
close $channel

# Every arc is moved by the difference between the block and the model, so
# the tables keep their load shape. A second pass takes up what is left.
set used {}
set worst 0.0
set worst_key none
set lines {}
set pin ""
foreach item [timing_groups $library] {
  lassign $item kind text
  if {$kind eq "text"} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $text -> pin]} {
      set edge 0
    }
    lappend lines $text
    continue
  }
  regexp {timing_type : (\w+);} $text -> type
  set clock ""
  regexp {related_pin : "(\w+)";} $text -> clock
  set arcs {}
  switch $type {
    setup_rising {
      set arcs [list setup rise_constraint fall_constraint $spare]
    }
    hold_rising {
      set arcs [list hold rise_constraint fall_constraint $spare]
    }
    rising_edge {
      if {$edge == 0} {
        set arcs [list clock_to_output_max cell_rise cell_fall $spare]
      } else {
        set arcs [list clock_to_output_min cell_rise cell_fall -$spare]
      }
      incr edge
    }
  }
  if {[llength $arcs]} {
    lassign $arcs check rise fall side
    foreach transition {rise fall} table [list $rise $fall] {
      set key [list $pin $check $clock $transition]
      if {![dict exists $targets $key]} {
        puts "no block figure for $key, arc kept"
        continue
      }
      if {![dict exists $model $key]} {
        error "no model figure for $key"
      }
      set offset [expr {[dict get $targets $key] + $side - [dict get $model $key]}]
      set text [shift_values $text $table $offset]
      dict set used $key 1
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_key $key
      }
    }
  }
  lappend lines $text
}
dict for {key value} $targets {
  if {[lindex $key 1] ni {insertion_min insertion_max} && ![dict exists $used $key]} {
    error "no model arc for the block figure $key"
  }
}
puts "pass $pass $corner: [dict size $used] arcs moved, largest move [format %.2f $worst] ps at $worst_key"

set channel [open $target w]
puts $channel "/* written by flow/views_bound.tcl from write_timing_model, arcs moved to the block's port timing at the func constraints */"
puts -nonewline $channel [join $lines \n]
close $channel
