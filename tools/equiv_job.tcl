package require json

# job file for eqcheck, written into the folder it runs in; the designs,
# boxes and hints lie in the folder below it, as eqcheck asks
lassign $argv job design_file inputs findings

set file [open $design_file]
set design [json::json2dict [read $file]]
close $file
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
set resets {}
foreach reset [concat [list [dict get $design reset]] [expr {[dict exists $design more_resets] ? [dict get $design more_resets] : {}}]] {
  lappend resets "[dict get $reset port]: [expr {[dict get $reset active] eq "low" ? 0 : 1}]"
}

proc quoted {items} {
  return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

# an x of the RTL (out-of-range reads, don't-care defaults) may take any value
set golden_x free
set file [open $findings]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} {
    set golden_x dont_care
    break
  }
}
close $file

set constants {}
foreach pair $::env(EQUIV_CONSTANTS) {
  lassign [split $pair =] name value
  lappend constants "$name: $value"
}

set reference [list $inputs/ref.v $inputs/ref.v.boxes]
set netlist [list $inputs/net.v $inputs/ref.v.boxes]

set out [open $job w]
puts $out "input_paths:"
puts $out "  - [quoted $reference]"
puts $out "  - [quoted $netlist]"
puts $out "verilog_design1_top: '[dict get $design top]'"
puts $out "verilog_design2_top: '[dict get $design top]'"
puts $out "liberty_files: [quoted $::env(EQUIV_LIBERTY)]"
puts $out "mode: replace"
puts $out "golden_x: $golden_x"
puts $out "coarse_cells: true"
puts $out "clock: [quoted $clocks]"
puts $out "reset: {[join $resets {, }]}"
puts $out "reset_cycles: $::env(EQUIV_RESET_CYCLES)"
if {[llength $clocks] > 1} {
  puts $out "control_rule: off"
}
if {[llength $constants]} {
  puts $out "constants: {[join $constants {, }]}"
}

# keys that the synthesis hints ask for, such as clock gates taken as enables
if {[file exists $inputs/hints/hints.lec]} {
  puts $out "hints: [quoted [list $inputs/hints]]"
  set file [open $inputs/hints/hints.lec]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^# the job needs (\w+: \S+)$} $line -> setting]} {
      puts $out $setting
    }
  }
  close $file
}

puts $out "budget_wall_s: $::env(EQUIV_WALL_SECONDS)"
puts $out "threads: $::env(EQUIV_THREADS)"
puts $out "report_json: report.json"
puts $out "log_file: equiv.log"
close $out
