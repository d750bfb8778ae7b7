package require json

lassign $argv design_file list

if {[catch {
  set file [open $design_file]
  set bench [dict get [json::json2dict [read $file]] bench]
  close $file
  switch $list {
    files {
      set words [dict get $bench files]
    }
    runs {
      # the plusargs of a run joined by commas, one word a run
      set words [lmap plusargs [dict get $bench plusargs] {string map {" " ,} $plusargs}]
    }
    default {
      error "unknown list $list, expected files or runs"
    }
  }
  if {![llength $words]} {
    error "no bench $list"
  }
} message]} {
  puts stderr "$design_file: bench $list not read: $message"
  exit 1
}
puts [join $words]
