# A copy of the written functional constraints without the setup
# uncertainty of clk_mc, so that the fresh session's worst setup slack moves
# by 35 ps against signoff's. The SDC check must fail on it.
lassign $argv source target
set kept {}
set dropped 0
foreach line [split [read [open $source]] \n] {
  if {[string match "set_clock_uncertainty -setup * clk_mc" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "$source sets no setup uncertainty on clk_mc"
}
set file [open $target w]
puts $file [join $kept \n]
close $file
