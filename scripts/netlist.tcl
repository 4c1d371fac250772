# Reader for the flat, bit-blasted Verilog netlists that the layout writes

# Escaped names lose their backslash and the blank that ends them.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Bits of one connection, most significant first
proc expand_bits {text widths} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    if {[string index $text end] ne "\}"} {
      error "unbalanced concatenation: $text"
    }
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[expand_bits $part $widths]
    }
    return $bits
  }
  if {[regexp {^[0-9]+'[bB]([01xXzZ]+)$} $text -> digits]} {
    set bits {}
    foreach digit [split $digits ""] {
      lappend bits "1'b[string tolower $digit]"
    }
    return $bits
  }
  if {[string index $text 0] ne "\\" && [regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[([0-9]+):([0-9]+)\]$} $text -> base high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend bits "$base\[$bit\]"
    }
    return $bits
  }
  set name [net_name $text]
  if {[dict exists $widths $name]} {
    lassign [dict get $widths $name] high low
    return [expand_bits "$name\[$high:$low\]" {}]
  }
  return [list $name]
}

# Returns a dict of modules. Each holds ports (name -> direction and range),
# bits (port bit names in order), aliases (net -> net, from assign) and
# instances (a list of master, name and a dict of pin bit -> net).
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text

  set modules {}
  set module ""
  set count 0
  foreach statement [split $text ";"] {
    incr count
    set statement [string trim [string map {"\n" " " "\t" " " "\r" " "} $statement]]
    while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
      if {$module ne ""} {
        dict set modules $module [dict create order $order ports $ports widths $widths instances $instances aliases $aliases]
      }
      set module ""
      set statement $rest
    }
    if {$statement eq ""} {
      continue
    }

    if {[regexp {^module\s+(\S+)\s*\((.*)\)$} $statement -> name port_list]} {
      set module [net_name $name]
      set ports {}
      set widths {}
      set instances {}
      set aliases {}
      set order {}
      foreach port [split $port_list ,] {
        lappend order [net_name $port]
      }
      continue
    }
    if {$module eq ""} {
      error "$path: statement $count outside a module: [string range $statement 0 80]"
    }

    if {[regexp {^(input|output|inout|wire)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?(.+)$} $statement -> kind high low names]} {
      foreach name [split $names ,] {
        set name [net_name $name]
        if {$high ne ""} {
          dict set widths $name [list $high $low]
        }
        if {$kind ne "wire"} {
          dict set ports $name $kind
        }
      }
      continue
    }

    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      set targets [expand_bits $left $widths]
      set sources [expand_bits $right $widths]
      if {[llength $targets] != [llength $sources]} {
        error "$path: assign of unequal widths: $statement"
      }
      foreach target $targets source $sources {
        dict set aliases $target $source
      }
      continue
    }

    if {[regexp {^(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} {
      set pins {}
      set rest $body
      while {[regexp {^\s*,?\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)(.*)$} $rest -> pin connection rest]} {
        dict set pins $pin [expand_bits $connection $widths]
      }
      if {[string trim $rest] ne ""} {
        error "$path: connections of $name not understood near: [string range $rest 0 80]"
      }
      lappend instances [list $master [net_name $name] $pins]
      continue
    }

    error "$path: statement $count not understood: [string range $statement 0 80]"
  }
  if {$module ne ""} {
    error "$path: module $module has no endmodule"
  }
  return $modules
}

# Bits of a port, most significant first
proc port_bits {module_data port} {
  if {[dict exists $module_data widths $port]} {
    return [expand_bits $port [dict get $module_data widths]]
  }
  return [list $port]
}

# Flavour of an ASAP7 cell (R, L or SL), or empty for anything else
proc cell_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}
