# One FIGURE line of a passing bench log against its upper limit

lassign $argv log_path name limit
if {![string is integer -strict $limit] || $name eq ""} {
  puts stderr "usage: tclsh bench_figure.tcl LOG NAME LIMIT"
  exit 2
}

proc fail {text} {
  puts "FAIL $::name: $text"
  exit 1
}

if {![file isfile $log_path]} {
  fail "no log $log_path"
}
set file [open $log_path]
set lines [split [string trimright [read $file]] "\n"]
close $file

# The bench's last verdict; the simulator may print its own lines after it
set verdict ""
foreach line $lines {
  if {[regexp {^BENCH (PASS|FAIL)} [string trim $line]]} {
    set verdict [string trim $line]
  }
}
if {![string match "BENCH PASS*" $verdict]} {
  fail "$log_path has no BENCH PASS verdict"
}

# Every line that names the figure must carry one whole number
set values {}
foreach line $lines {
  if {[lindex $line 0] ne "FIGURE" || [lindex $line 1] ne $name} {
    continue
  }
  set value [lindex $line 2]
  if {[llength $line] != 3 || ![string is integer -strict $value]} {
    fail "line not understood: $line"
  }
  lappend values $value
}
if {[llength $values] == 0} {
  fail "no figure in $log_path"
}

set worst [tcl::mathfunc::max {*}$values]
if {$worst > $limit} {
  fail "$worst, above the limit of $limit"
}
puts "pass $name: $worst, limit $limit ($log_path)"
