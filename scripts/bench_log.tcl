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
if {![string match "$pass_line*" [string trim [lindex $lines end]]]} {
  fail "the last line is not $pass_line: [lindex $lines end]"
}
puts "pass $log_path: [string trim [lindex $lines end]]"
