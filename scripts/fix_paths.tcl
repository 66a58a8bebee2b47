# setup and hold of the paths that the metal-only fix touches, at both
# corners with extracted parasitics, beside the worst of the whole block
set database $::env(DATABASE)
set ::env(BUILD_DIR) [file dirname $database]
source [file dirname [info script]]/../flow/common.tcl

load_design [file tail $database]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $database]_$corner.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc

# endpoints: the registers that the patch rewires, by name, in this layout
set patch [open $::env(PATCH)]
set names {}
foreach line [split [read $patch] "\n"] {
  if {[regexp {^connect (\S+) D } $line -> name]} {
    lappend names $name
  }
}
close $patch
if {![llength $names]} {
  error "no rewired register in $::env(PATCH)"
}

set found 0
foreach name $names {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
  if {![llength $pins]} {
    puts [format "%-40s not in this layout" $name]
    continue
  }
  incr found
  foreach corner {slow fast} {
    # a search frees the paths of the one before, so each is read at once
    set setup [lindex [find_timing_paths -to $pins -path_delay max -corner $corner] 0]
    if {$setup eq ""} {
      puts [format "%-40s %s no timed path" $name $corner]
      continue
    }
    set setup_slack [get_property $setup slack]
    set start [get_full_name [get_property $setup startpoint]]
    set hold [lindex [find_timing_paths -to $pins -path_delay min -corner $corner] 0]
    set hold_slack [get_property $hold slack]
    puts [format "%-40s %s setup %7.1f ps hold %7.1f ps, setup from %s" $name $corner $setup_slack $hold_slack $start]
  }
}
if {!$found} {
  error "none of the rewired registers is in $database"
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "whole block %s setup %.1f ps hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
