# Verdict of one simulation log

lassign $argv log_path status pass_line
set forbidden [lrange $argv 3 end]
if {$pass_line eq ""} {
  puts stderr "usage: tclsh bench_log.tcl LOG EXIT_STATUS PASS_LINE \[FORBIDDEN_TEXT...\]"
  exit 2
}

proc fail {text} {
  puts "FAIL $::log_path: $text"
  exit 1
}

if {![file isfile $log_path] || [file size $log_path] == 0} {
  fail "no log"
}
set file [open $log_path]
set lines [split [string trimright [read $file]] "\n"]
close $file

# Bench lines that must not appear
set hits 0
foreach text $forbidden {
  foreach line $lines {
    if {[string first $text $line] >= 0} {
      incr hits
      if {$hits <= 3} {
        puts "  $line"
      }
    }
  }
}

if {$hits > 0} {
  fail "$hits lines report [join $forbidden { or }]"
}
if {![string is integer -strict $status] || $status != 0} {
  fail "the run ended with status $status"
}
# The bench's last verdict line; the simulator may print its own lines after it
set subject [lindex $pass_line 0]
set verdict ""
foreach line $lines {
  if {[regexp "^$subject (PASS|FAIL)" [string trim $line]]} {
    set verdict [string trim $line]
  }
}
if {$verdict eq ""} {
  fail "no $subject PASS or FAIL line"
}
if {![string match "$pass_line*" $verdict]} {
  fail "the verdict is not $pass_line: $verdict"
}
puts "pass $log_path: $verdict"
