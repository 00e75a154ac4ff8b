set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TPF_BUILD)
set_thread_count $::env(TPF_THREADS)

set macro_names {fakeram7_2048x39 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64}
set halo 5.0

# libraries, lvt first
# Stages up to placement time the slow corner alone. From the clock tree on,
# both corners are loaded so that hold is repaired at the fast one.
if {![info exists ::corners]} {
  set ::corners {slow}
}
set corner_files {slow SS fast FF}
if {[llength $::corners] > 1} {
  define_corners {*}$::corners
}
# clock gates timed in shift
# The kit's clock gates carry 'when : "(ENA) + (!ENA * SE)"' on their clock
# arcs. With SE held at 1 in shift, OpenSTA then passes no edge through a
# gate, so every register behind one went untimed in shift: hold repair and
# the mean scan_clk arrival left them out, and the shift views' reference
# registers differed from sign-off's. Sign-off times them, and so does each
# session here: it reads a copy of the sequential library without that
# condition, written to a temporary file and removed once read.
proc read_sequential_liberty {option path} {
  set in [open $path]
  set text [read $in]
  close $in
  set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} {
    error "$path: no clock gate arc with the when condition on ENA and SE"
  }
  set out [file tempfile copy /tmp/tpf_[file tail $path]]
  puts -nonewline $out $text
  close $out
  read_liberty {*}$option $copy
  file delete $copy
  puts "read [file tail $path] without the when condition of $count clock gate arcs"
}

foreach corner $::corners {
  set process [dict get $corner_files $corner]
  set option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_sequential_liberty $option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach name $macro_names {
    read_liberty {*}$option $platform/lib/NLDM/$name.lib
  }
}

# settings shared by every stage
proc stage_settings {sdc} {
  global platform

  source $platform/setRC.tcl
  # the platform gives the grid layers no resistance, which stops the grid checks
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  # clock wire is M5 and M6 at their own width
  set_wire_rc -clock -layers {M5 M6}

  set_routing_layers -signal M2-M7 -clock M5-M6
  set_global_routing_layer_adjustment M2-M7 0.25

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

  read_constraints $sdc
}

# stop on a constraint that names nothing
proc read_constraints {file} {
  set ::unmatched {}
  foreach command {get_cells get_pins get_ports get_clocks get_lib_cells get_nets} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sdc_COMMAND {*}$args]
      if {[lsearch $args -of_objects] < 0} {
        foreach pattern [lindex $args end] {
          if {![llength [::sdc_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
            lappend ::unmatched "COMMAND $pattern"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command {get_cells get_pins get_ports get_clocks get_lib_cells get_nets} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched]} {
    error "$file names nothing for: [join $::unmatched {, }]"
  }
}

# stop on an unconstrained endpoint, a loop or an unclocked register
proc check_constraints {{excused {}}} {
  set report [file join $::build [file rootname [file tail [info script]]]_check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set lines {}
  foreach line [split [read [open $report]] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "*unconstrained endpoints*" $line]} continue
    if {[llength [lmap pattern $excused {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    lappend lines $name
  }
  if {[llength $lines]} {
    puts [join [lrange $lines 0 40] \n]
    error "check_setup found [llength $lines] lines of problems, see $report"
  }
}

# clk_mc insertion at every register and macro clock pin, early and late, in ps
proc report_insertion {} {
  set picosecond [sta::time_sta_ui 1e-12]
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  set earliest 1e9
  set latest 0.0
  set outside 0
  set sinks 0
  foreach pin $pins {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_mc"} continue
    set early [expr {[get_property $pin arrival_min_rise] / $picosecond}]
    set late [expr {[get_property $pin arrival_max_rise] / $picosecond}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    if {$early < 270.0 || $late > 350.0} {
      incr outside
    }
    incr sinks
  }
  puts [format "clk_mc insertion: %d sinks, early from %.1f ps, late to %.1f ps, %d outside 270 to 350 ps" $sinks $earliest $latest $outside]
}
