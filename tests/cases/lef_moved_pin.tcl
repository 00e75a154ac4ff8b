# A copy of the abstract with mc_pf_valid moved 2 um east along the south
# edge, so that the LEF no longer matches the GDS. The LEF check must fail.
lassign $argv source target
set text [read [open $source]]
set start [string first "PIN mc_pf_valid\n" $text]
set end [string first "END mc_pf_valid" $text $start]
set pin [string range $text $start $end]
if {$start < 0 || ![regexp {RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)} $pin rect left bottom right top]} {
  error "$source has no rectangle for mc_pf_valid"
}
set moved [format "RECT  %.3f %s %.3f %s" [expr {$left + 2.0}] $bottom [expr {$right + 2.0}] $top]
set file [open $target w]
puts -nonewline $file [string replace $text $start $end [string map [list $rect $moved] $pin]]
close $file
