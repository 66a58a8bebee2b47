source [file dirname [info script]]/../../flow/common.tcl

# The router keeps no convex-corner spacing (20 nm on M2 and M3) against the
# fixed special wiring that stood for the held nets, so a second pass on the
# whole layout finds and mends what the first left. It starts from every wire
# in place and rips up only where it finds a violation. It takes the layers of
# the release 1.2 route, with M2 and M3 for clocks as well, where the fix
# routed its clock leaf: on M2 to M4 alone it stops on the nets routed above
# M4 (DRT-0155 and DRT-0415).
load_design 9_fix_routed.odb
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $build/reports/9_fix_drc.rpt -verbose 1
set count [drt::detailed_route_num_drvs]
check_placement -verbose
write_db $build/9_fix.odb
puts "fix: $count router violations after the whole layout was checked"
if {$count > 0} {
  error "the fix leaves $count router violations"
}
