source [file join [file dirname [info script]] kit.tcl]

read_stage_db
read_corner_views
set ::clock_tree_built 1
read_both_modes $::env(SDC)
keep_port_buffers
routing_settings

# global route

# overflow of a global route: the tracks by which the gcell edges of the
# congestion report exceed their capacity, and how many edges do
proc route_overflow {file} {
  set tracks 0
  set edges 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach {match overflow} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      incr tracks $overflow
      incr edges
    }
    close $channel
  }
  puts "global_route_overflow $tracks ($edges gcell edges)"
  return [list $tracks $edges]
}

set congestion $::env(OUT_DB)_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100
route_overflow $congestion

# repair on the global routes, both corners and both modes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design_rules $::env(SDC)
repair_timing -setup
repair_hold $::env(SDC) 15
detailed_placement

# The router writes its report from the markers it holds, and a route that
# ends with no overflow leaves those of the first route in place, so the
# report would repeat them. They are removed before the final route.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
lassign [route_overflow $congestion] overflow overflow_edges

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set report $::env(OUT_DB).txt
file delete $report
report_stage_figures $report
set out [open $report a]
puts $out "global_route_overflow $overflow"
puts $out "global_route_overflow_edges $overflow_edges"
puts $out "figures above: global routes"
close $out

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it
# stays in the flow for kits that have them
check_antennas

# Every row is filled before the detailed route, so the router sees the M1
# of the decap cells.
filler_placement $fill_masters
global_connect

# detailed route

# A call that ends with a few knots left goes on from its own wires when it
# is called again, so the route is called up to three times.
set drc $::env(OUT_DB)_drc.rpt
for {set call 0} {$call < 3} {incr call} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $drc \
    -verbose 1
  set violations [router_violations $drc]
  if {$violations == 0} {
    break
  }
}

check_placement

set out [open $report a]
puts $out "router_violations $violations"
close $out

write_stage_db

# timing on extracted wires, after the database is written, as extraction
# drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set out [open $report a]
puts $out "figures below: extracted"
close $out
report_stage_figures $report
