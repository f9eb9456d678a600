# a slice SPEF with every capacitance twenty times too large, as an extraction in the wrong unit would give;
# flat timing must fail on it: tclsh tests/cases/flat_timing_fault.tcl GOOD.spef BAD.spef
lassign $argv good bad
set in [open $good]
set out [open $bad w]
set section ""
set scaled 0
while {[gets $in line] >= 0} {
  if {[string index $line 0] eq "*"} {
    regexp {^\*\S+} $line section
  }
  if {($section eq "*D_NET" && [string match {\*D_NET *} $line]) || ($section eq "*CAP" && [string is digit [string index $line 0]])} {
    if {[regexp {^(.*\s)([-+.0-9eE]+)\s*$} $line -> head value] && [string is double -strict $value]} {
      set line "$head[expr {20.0 * $value}]"
      incr scaled
    }
  }
  puts $out $line
}
close $in
close $out
puts "$scaled capacitances scaled by 20 into $bad"
if {!$scaled} {
  exit 1
}
