source [file join [file dirname [info script]] kit.tcl]

# slow corner, ideal clocks, wires estimated from the placement, in the mode
# that SIGNOFF_MODE names
read_stage_db
read_timing_views SS
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set report $::env(REPORT)
set out [open $report w]
puts $out "mode $::env(SIGNOFF_MODE), corner SS, ideal clocks, placement parasitics"
close $out

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# worst and total negative setup slack of each path group
set ends $report.ends
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end -digits 1 > $ends
set worst [dict create]
set total [dict create]
set group ""
set file [open $ends]
while {[gets $file line] >= 0} {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    dict set total $group 0.0
  } elseif {[regexp {(-?[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
    dict set total $group [expr {[dict get $total $group] + $slack}]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
}
close $file
set out [open $report a]
dict for {group sum} $total {
  if {[dict exists $worst $group]} {
    puts $out [format "group %-14s wns %8.1f tns %10.1f" $group [dict get $worst $group] $sum]
  }
}
close $out

report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
