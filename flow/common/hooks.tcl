# Options of one step that only the installed router takes, kept with the tools

proc tool_options {step} {
  set tool_options {}
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$step.tcl]} {
    source $::env(PNR_HOOKS)/$step.tcl
  }
  return $tool_options
}
