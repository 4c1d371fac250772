#!/usr/bin/env tclsh
# Copy of a netlist whose top module no longer has the named outputs as ports
# usage: drop_outputs.tcl IN OUT TOP PORT...
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

set start [string first "module $top" $text]
if {$start < 0} { error "no module $top in $source" }
set end [string first "endmodule" $text $start]
set body [string range $text $start $end]

# Header and declarations
set header_end [string first ";" $body]
set header [string range $body 0 $header_end]
set rest [string range $body [expr {$header_end + 1}] end]
foreach port $ports {
    if {![regsub "(\[(,\]\\s*)$port\\s*(,|\\))" $header {\1\2} header]} {
        error "$top has no port $port"
    }
    if {![regsub "\n(\\s*)output(\\s\[^;\]*\\m$port\\M\\s*;)" $rest "\n\\1wire\\2" rest]} {
        error "$top has no output declaration of $port"
    }
}
regsub -all {,\s*,} $header {,} header
regsub {\(\s*,} $header {(} header
regsub {,\s*\)} $header {)} header

set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$header$rest[string range $text [expr {$end + 1}] end]
close $file
