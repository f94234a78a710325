# Standalone SDC of one mode, resolved on the final layout

source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] .. repository_path.tcl]

set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)

set name $::env(VIEWS_SDC_NAME)
set raw $::env(VIEWS_DIR)/work/$name.sdc
file mkdir [file dirname $raw]
write_sdc -no_timestamp -digits 4 $raw

# header
set stream [open $raw]
set body [read $stream]
close $stream
set stream [open $::env(VIEWS_DIR)/trancoso_tmu_$name.sdc w]
puts $stream "# Trancoso-TMU, mode $::env(VIEWS_MODE), $::env(VIEWS_GRADE), written from [file tail $::env(VIEWS_MODE_SDC)] on [repository_path $::env(VIEWS_ODB)]"
puts $stream "# Port delays count from the register clock pin nearest the mean clock arrival at the $corner corner"
puts $stream "# (-reference_pin), so this file applies to this netlist only."
puts -nonewline $stream $body
close $stream
