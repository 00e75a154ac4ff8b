# Liberty models of the block at one corner: tpf_CORNER.lib holds the late
# clock-to-output, tpf_CORNER_early.lib the early one, and both hold the same
# setup and hold checks and clock tree paths.
#
# write_timing_model gives the shape of the model: its ports, arcs and the
# load tables of the output drivers. Its numbers are then replaced by the
# flat timing of this session, with the derates of the constraints, because
# the writer leaves out the derates and keeps only the late clock-to-output,
# which made the model 15 to 40 ps optimistic at the inputs and up to 110 ps
# at output hold. The numbers are final: a design that reads the models sets
# a derate of 1.0 on the block's instances.
#
# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output. The macros' typical views are read at either corner.
set corners [dict get {SS slow FF fast} $::env(TPF_CORNER)]
source flow/common.tcl
set library tpf_$::env(TPF_CORNER)
set late_path $build/views/$library.lib
set early_path $build/views/${library}_early.lib
set raw_path $build/views_liberty_$::env(TPF_CORNER).raw.lib

# the general derates of constraints/func.sdc, which scale the load tables
set early_derate 0.95
set late_derate 1.05

read_db $build/final.odb
read_spef $build/views/tpf.spef

# constraints with ideal port delays
# The constraints are read as they stand, except that drivers are left out
# (the writer would count a port's driver into every arc from that port),
# loads are left out (the writer's tables add the load to its arrival with
# none outside, and a load set once timing has run stays in the reduced
# parasitics, so it must never be set), and
# each port delay is replaced by 0 against the same clock, without its
# reference register, so that times at the ports count from the clock edge
# at the block's clock pin. The port's maximum delays are recorded too: the
# reset inputs are bounded by them, without clock latency.
set clock_tree_built 1
set timing_model 1
set port_clocks [dict create]
set port_max_delay [dict create]
proc record_port_delay {args} {
  set args [lindex $args 0]
  set clock ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    if {[lindex $args $index] eq "-clock"} {
      set clock [lindex $args [incr index]]
    }
  }
  if {$clock eq ""} {
    error "port delay without a clock: $args"
  }
  foreach port [lindex $args end] {
    dict set ::port_clocks [get_full_name $port] [get_name [get_clocks $clock]]
  }
}
proc record_max_delay {args} {
  set args [lindex $args 0]
  set value [lindex $args 0]
  set index [lsearch -exact $args -from]
  if {$index >= 0} {
    foreach object [lindex $args [expr {$index + 1}]] {
      if {[string match *_p_Port $object]} {
        dict set ::port_max_delay [get_full_name $object] $value
      }
    }
  }
  eval [linsert $args 0 sdc_set_max_delay]
}
foreach command {set_driving_cell set_load set_input_delay set_output_delay set_max_delay} {
  rename $command sdc_$command
}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_input_delay {args} { record_port_delay $args }
proc set_output_delay {args} { record_port_delay $args }
proc set_max_delay {args} { record_max_delay $args }
read_constraints constraints/func.sdc
foreach command {set_driving_cell set_load set_input_delay set_output_delay set_max_delay} {
  rename $command {}
  rename sdc_$command $command
}
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

write_timing_model -library_name $library -cell_name tpf $raw_path

# flat timing, derated
set picosecond [sta::time_sta_ui 1e-12]
proc ps {value} {
  if {$value eq "" || [string match *INF* $value] || abs($value) > 1e20} {
    return ""
  }
  return [expr {$value / $::picosecond}]
}

# the arcs of the model: {pin {type {clock {table value}}}}
proc read_arcs {path} {
  set arcs [dict create]
  set pin ""
  foreach line [split [read -nonewline [open $path]] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} continue
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      dict set arcs $pin $type $clock 1
    }
  }
  return $arcs
}
set arcs [read_arcs $raw_path]

# setup and hold at the inputs
# Against an ideal edge at the clock pin, a check's value is the data path
# less the clock latency plus the register's own margin: the period less the
# setup slack, or the hold slack negated. A path bounded by a maximum delay
# without clock latency takes that bound less its slack.
set values [dict create]
proc input_value {pin clock type rf} {
  set side [expr {$type eq "setup_rising" ? "max" : "min"}]
  set ends [find_timing_paths -${rf}_from [get_ports $pin] -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set slack [ps [get_property $end slack]]
  if {$slack eq ""} {
    return ""
  }
  if {$side eq "min"} {
    return [expr {-$slack}]
  }
  if {[dict exists $::port_max_delay $pin]} {
    return [expr {[dict get $::port_max_delay $pin] - $slack}]
  }
  return [expr {[ps [get_property [get_clocks $clock] period]] - $slack}]
}
set checks 0
dict for {pin types} $arcs {
  foreach type {setup_rising hold_rising} {
    if {![dict exists $types $type]} continue
    foreach clock [dict keys [dict get $types $type]] {
      foreach rf {rise fall} {
        set value [input_value $pin $clock $type $rf]
        if {$value eq ""} {
          error "$pin: no $type path from a $rf edge to $clock in the flat design"
        }
        dict set values $pin $type $clock $rf $value
        incr checks
      }
    }
  }
}
puts "input checks measured: $checks"

# clock to output
# The writer's table is its late arrival with no load outside plus the
# driver's delay at each load less that at its own load; its late arrival is
# read again below with the derates taken away. Each table is moved to the
# derated arrival, and its load part scaled by the derate.
set outputs {}
dict for {pin types} $arcs {
  foreach type {rising_edge falling_edge} {
    if {![dict exists $types $type]} continue
    set clocks [dict keys [dict get $types $type]]
    if {[llength $clocks] != 1} {
      error "$pin: clock to output from [llength $clocks] clocks"
    }
    lappend outputs [list $pin $type [lindex $clocks 0]]
  }
}
proc output_arrivals {key} {
  set found {}
  foreach output $::outputs {
    lassign $output pin type clock
    set edge [expr {$type eq "rising_edge" ? 0.0 : [ps [get_property [get_clocks $clock] period]] / 2}]
    set port_pin [sta::get_port_pin [get_ports $pin]]
    foreach side {max min} {
      foreach rf {rise fall} {
        set arrival [ps [get_property $port_pin arrival_${side}_$rf]]
        if {$arrival eq ""} {
          error "$pin: no $side $rf arrival from $clock"
        }
        dict set found $pin $side $rf [expr {$arrival - $edge}]
      }
    }
  }
  return $found
}
set derated [output_arrivals derated]

# clock tree paths: earliest and latest arrival over the sinks of each clock
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
foreach cell [concat {*}[lmap name $macro_names {get_cells -filter "ref_name == $name" *}]] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
      }
    }
  }
}
set tree [dict create]
dict for {clock pins} $sinks {
  set half [expr {[ps [get_property [get_clocks $clock] period]] / 2}]
  foreach rf {rise fall} {
    set edge [expr {$rf eq "rise" ? 0.0 : $half}]
    dict set tree $clock min_clock_tree_path $rf [expr {[tcl::mathfunc::min {*}[lmap pin $pins {ps [get_property $pin arrival_min_$rf]}]] - $edge}]
    dict set tree $clock max_clock_tree_path $rf [expr {[tcl::mathfunc::max {*}[lmap pin $pins {ps [get_property $pin arrival_max_$rf]}]] - $edge}]
  }
}

unset_timing_derate
set reference [output_arrivals underived]

# the two libraries
# Tables come out with noise in the fifth decimal from one run to the next,
# so values are rounded to 0.01 ps (or 0.01 fF) to keep the committed models
# equal to rebuilt ones.
proc numbers {values} {
  return [join [lmap value $values {format %.2f $value}] ", "]
}
proc write_model {raw path name side derate} {
  set lines {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  set replaced 0
  foreach line [split [read -nonewline [open $raw]] \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin : "([^"]+)";} $line -> clock
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((?:\w+)\) \{} $line -> table
    if {[regexp {^(library \()[^)]*(\).*)$} $line -> head tail]} {
      set line $head$name$tail
    }
    if {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head text tail]} {
      set raw_values [lmap value [split $text ,] {string trim $value}]
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set new ""
      if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
        set new [list [dict get $::values $pin $type $clock $rf]]
      } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
        set new [list [dict get $::tree $pin $type $rf]]
      } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
        set arrival [dict get $::derated $pin $side $rf]
        set own [dict get $::reference $pin max $rf]
        set new [lmap value $raw_values {expr {$arrival + $derate * ($value - $own)}}]
      } elseif {$type ne "" && $table ni {rise_transition fall_transition}} {
        error "$pin: no rule for the $table table of a $type arc"
      }
      if {$new ne ""} {
        incr replaced
        set line $head[numbers $new]$tail
      } else {
        set line $head[numbers $raw_values]$tail
      }
    } elseif {[regexp {^(\s*index_\d\(")([^"]*)("\);.*)$} $line -> head text tail]} {
      set line $head[numbers [lmap value [split $text ,] {string trim $value}]]$tail
    }
    lappend lines $line
  }
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  puts "$path: $replaced tables from the flat timing"
}
write_model $raw_path $late_path $library max $late_derate
write_model $raw_path $early_path ${library}_early min $early_derate
