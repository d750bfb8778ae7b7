source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

read_stage_db

# chain lengths and the parity of the inverters between flops, for the
# shift simulation; a chain that cannot be traced gets length 0, which fails
set lengths {}
set inverted {}
for {set chain 0} {$chain < 16} {incr chain} {
  set trace [trace_chain $chain]
  if {[dict get $trace fault] ne ""} {
    puts "chain $chain [dict get $trace fault]"
    lappend lengths 0
  } else {
    lappend lengths [llength [dict get $trace members]]
  }
  lappend inverted [expr {[dict get $trace inversions] % 2}]
}

set out [open $::env(CHAIN_TABLE) w]
puts $out "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $out "localparam bit PATH_INVERTED \[16\] = '{[join $inverted {, }]};"
close $out
puts "chains [join $lengths /], inverted between flops [join $inverted /]"
