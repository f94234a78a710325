# Liberty timing model of the block at one corner and in one mode

source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] .. repository_path.tcl]

set mode $::env(VIEWS_MODE)
set sdc_file $::env(VIEWS_DIR)/trancoso_tmu_$mode.sdc
set work_dir $::env(VIEWS_DIR)/work
file mkdir $work_dir

# write_timing_model counts the driving cell on the clock port into every arc, and the chip has its
# own drivers, so the mode's SDC is read without its set_driving_cell lines.
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set undriven $work_dir/${mode}_${corner}_undriven.sdc
set stream [open $undriven w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $stream
read_sdc $undriven

set library trancoso_tmu_${mode}_$corner
set raw $work_dir/$library.lib
write_timing_model -library_name $library -cell_name trancoso_tmu $raw

# supply pins
# The model takes VDD and VSS from the netlist as plain inputs. They become pg_pin groups with a
# voltage map, as in the kit's SRAM Liberty, so that the chip's tools match them to the LEF's supply pins.
set stream [open $raw]
set body [read $stream]
close $stream
if {![regexp {\n(\s*nom_voltage\s*:\s*([0-9.]+);)} $body -> nominal voltage]} {
  error "$raw has no nom_voltage"
}
set body [string map [list $nominal "$nominal\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"] $body]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set signal "    pin(\"$pin\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  if {[string first $signal $body] < 0} {
    error "$raw has no plain input pin $pin to turn into a supply pin"
  }
  set supply "    pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }\n"
  set body [string map [list $signal $supply] $body]
}

# min model
# write_timing_model keeps only the longest path from a clock to each output, and the chip would time
# hold with it too. Where logic after the register gives an output paths of different length (the bus
# ready and read data outputs), hold at the chip would be optimistic by the difference. A second model
# for min analysis takes each clock-to-output table down by that difference, measured here without
# derate and load as the model was.
unset_timing_derate
set_load 0 [all_outputs]
report_worst_slack -min

set min_lines {}
set pin_name ""
set shift {}
set groups 0
foreach line [split $body "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
    set groups 0
    set pin [sta::find_pin $pin_name]
    if {[get_property [get_ports $pin_name] direction] eq "output"} {
      set shift [dict create]
      foreach edge {rise fall} {
        set longest [get_property $pin arrival_max_$edge]
        set shortest [get_property $pin arrival_min_$edge]
        dict set shift $edge [expr {[string is double -strict $longest] && [string is double -strict $shortest] ?
                                    $longest - $shortest : 0.0}]
      }
    } else {
      set shift {}
    }
  } elseif {[regexp {^\s*related_pin\s*:} $line] && [dict size $shift]} {
    incr groups
    if {$groups > 1 && ([dict get $shift rise] > 0.0 || [dict get $shift fall] > 0.0)} {
      error "output $pin_name has more than one timing arc, so one shift cannot serve them all"
    }
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] && [dict size $shift] && $type ni {rising_edge falling_edge}} {
    error "output $pin_name has a $type arc, which the min model does not handle"
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && [dict size $shift]} {
    set active $edge
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] && [dict size $shift] && [info exists active]} {
    set gap [dict get $shift $active]
    set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $gap}]}] ,]$tail"
    unset active
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    unset -nocomplain active
  }
  lappend min_lines $line
}

# header
set header "Trancoso-TMU timing model, mode $mode, $corner corner ($cell_view, SRAMs $macro_view)."
if {$cell_view ne $macro_view} {
  append header "\n   The kit has no SRAM Liberty at -40 C, so the SRAMs inside are timed at -55 C."
}
append header "\n   From [repository_path $::env(VIEWS_ODB)], parasitics [file tail $::env(VIEWS_SPEF)], constraints [file tail $sdc_file]"
append header "\n   without set_driving_cell. Delays carry no on-chip-variation derate: the chip applies its own."
set models [list $library "$header\n   Clock-to-output delays are the longest paths. Read ${library}_min.lib as the min library for hold." $body \
  ${library}_min "$header\n   Clock-to-output delays are the shortest paths, for min analysis (hold) only." [join $min_lines "\n"]]
foreach {name text model} $models {
  set stream [open $::env(VIEWS_DIR)/$name.lib w]
  puts $stream "/* $text */"
  puts -nonewline $stream [string map [list "library ($library)" "library ($name)"] $model]
  close $stream
}
