source [file dirname [info script]]/common.tcl

# The router keeps no convex-corner spacing (20 nm on M2 and M3) against the
# fixed special wiring that stood for the held nets, so a second pass on the
# whole layout finds and mends what the first left. It starts from every wire
# in place and rips up only where it finds a violation. Guides above M4 are
# dropped and the layers end at M4, so that the pass changes nothing above M4.
load_design 9_fix_routed.odb
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 4} {
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
}
puts "fix: $dropped guides above M4 dropped"
set_routing_layers -signal M2-M4 -clock M2-M4
detailed_route -output_drc $build/reports/9_fix_drc.rpt -verbose 1
set count [drt::detailed_route_num_drvs]
check_placement -verbose
write_db $build/9_fix.odb
puts "fix: $count router violations after the whole layout was checked"
if {$count > 0} {
  error "the fix leaves $count router violations"
}
