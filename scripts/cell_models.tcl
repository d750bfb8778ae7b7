lassign $argv model_dir output

# The kit has cell models for RVT only. The other threshold voltages have the
# same functions, so their models are the RVT text under their own names,
# without the primitives, which the RVT text already defines.
set out [open $output w]
foreach path [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v]] {
  set file [open $path]
  set text [read $file]
  close $file
  puts $out $text
  regsub -all {\nprimitive\s.*?\nendprimitive} $text "\n" cells
  foreach suffix {L SL} {
    puts $out [regsub -all {_ASAP7_75t_R\M} $cells "_ASAP7_75t_$suffix"]
  }
}
close $out
