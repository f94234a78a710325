# Kit cell models with a clock-to-Q delay on every flop

lassign $argv kit_models output delay
if {![string is double -strict $delay] || $delay <= 0} {
  puts stderr "usage: tclsh cell_models.tcl KIT_MODELS OUTPUT DELAY_NS (DELAY_NS above 0)"
  exit 1
}

set input [open $kit_models r]
set text [read $input]
close $input

# The kit models have zero delay and no option for one. Behind a clock tree of zero-delay buffers a
# flop whose clock arrives a few delta cycles late then samples data launched on the same edge. A
# delay on the storage primitive of every flop removes the race. The primitive passes X, so an
# unknown state still reaches the outputs.
set count [regsub -all -line {^(\s*)(ihp_dff\w*)\s+\(} $text "\\1\\2 #($delay) (" text]
set left [regexp -all -line {^\s*ihp_dff\w*\s+\(} $text]
if {$count == 0 || $left != 0} {
  puts stderr "cell_models: $count flop primitives delayed, $left left without a delay in $kit_models"
  exit 1
}

set file [open $output w]
puts -nonewline $file $text
close $file

puts "cell_models: $count flop primitives delayed by $delay ns"
