source [file join [file dirname [info script]] .. flow kit.tcl]

set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

read_stage_db
read_timing_views SS
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Bounds of the team's own, as the specification sets none: skew within a
# tenth of the period, and insertion delay within half of it, beyond which
# the 5% OCV on the tree costs more than 5% of the period
set skew_share 0.10
set latency_share 0.50

proc is_repeater {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# the tree behind a clock port: its buffers and inverters, the clock gates,
# the sinks, and the largest fanout of a net on the way
proc tree_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list $net]
  set repeaters 0
  set gates 0
  set sinks 0
  set root_fanout 0
  set widest 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        incr repeaters
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } else {
        incr sinks
      }
    }
    if {$root_fanout == 0} {
      set root_fanout $loads
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $repeaters $gates $sinks $root_fanout $widest]
}

proc report_text {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# skew between related registers as timing sees it, OCV and CRPR included
set path_skew [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set text [report_text [list report_clock_skew -setup -clock $name -digits 1]]
  if {[regexp {(-?[0-9.]+) setup skew} $text -> skew] && [regexp {(-?[0-9.]+) clock uncertainty} $text -> uncertainty]} {
    dict set path_skew $name [expr {$skew - $uncertainty}]
  }
}

# the tree's own latencies, without derates
unset_timing_derate

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  set port [get_name [lindex [$clock sources] 0]]
  lassign [tree_of $port] repeaters gates sinks root_fanout widest

  # A clock net that reaches the registers straight from its port, or through
  # the clock gates alone, has no tree.
  verdict [expr {$repeaters > 0 && $root_fanout <= 64}] [format \
    "%s tree: %d buffers and inverters, %d clock gates, %d sinks, %d loads on the port net, at most %d on one net" \
    $name $repeaters $gates $sinks $root_fanout $widest]

  # latencies at register and macro clock pins, for rising and falling edges
  set text [report_text [list report_clock_latency -clock $name -digits 1]]
  set spans [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text]
  if {![llength $spans]} {
    verdict 0 "$name skew and insertion delay: no figure in the latency report"
    continue
  }
  set skew 0.0
  set earliest ""
  set latest 0.0
  foreach {line low high} $spans {
    set skew [expr {max($skew, $high - $low)}]
    set earliest [expr {$earliest eq "" ? $low : min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
  }
  set limit [expr {$skew_share * $period}]
  verdict [expr {$skew <= $limit}] [format \
    "%s skew %.1f ps over the sinks (at most %.1f ps; between related registers with OCV and CRPR %s ps)" \
    $name $skew $limit [expr {[dict exists $path_skew $name] ? [format %.1f [dict get $path_skew $name]] : "none"}]]
  set limit [expr {$latency_share * $period}]
  verdict [expr {$latest <= $limit}] [format \
    "%s insertion delay %.1f to %.1f ps (at most %.1f ps)" $name $earliest $latest $limit]
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
