# A copy of the timing model whose clk_mc max_clock_tree_path is 30 ps
# later than the flat design's. The Liberty check must fail on it.
lassign $argv source target
set text [read [open $source]]
set start [string first {pin("clk_mc")} $text]
set end [string first {pin(} $text [expr {$start + 10}]]
set pin [string range $text $start $end]
if {$start < 0 || ![regexp -indices {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $pin -> value]} {
  error "$source has no max_clock_tree_path for clk_mc"
}
lassign $value first last
set late [format %.2f [expr {[string range $pin $first $last] + 30.0}]]
set pin [string replace $pin $first $last $late]
set file [open $target w]
puts -nonewline $file [string replace $text $start $end $pin]
close $file
