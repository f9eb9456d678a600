# a copy of a model with the arcs of one pin and timing type moved: tclsh view_model_fault.tcl MODEL PIN TYPE PS COPY
lassign $argv model pin type shift copy
set file [open $model]
set lines [split [read $file] \n]
close $file

# delays and constraints move, transitions stay
set inside 0
set typed 0
set table ""
set moved 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $pin}]
  } elseif {[regexp {timing_type : (\w+)} $line -> found]} {
    set typed [expr {$found eq $type}]
  } elseif {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> table]} {
  } elseif {$inside && $typed && [regexp {^cell_|_constraint$} $table] && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set shifted {}
    foreach value [split $values ,] {
      lappend shifted [format %.5f [expr {[string trim $value] + $shift}]]
    }
    set line $head[join $shifted ,]$tail
    incr moved
  }
  lappend out $line
}
if {!$moved} {
  puts "view_model_fault: no $type arc of $pin in $model"
  exit 1
}
set file [open $copy w]
puts -nonewline $file [join $out \n]
close $file
puts "view_model_fault: $moved tables of $pin ($type) moved by $shift ps"
