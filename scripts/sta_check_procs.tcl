proc fail {message} {
  puts "$::check_name: FAIL ($message)"
  exit 1
}

proc need_file {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Warnings printed by a command are caught and returned, so that the script
# can stop on them. Errors stop the script at once.
proc caught_warnings {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$command: $result"
  }
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# The kit's cells at one corner and the SRAM views, which are typical only.
proc read_kit_libraries {corner} {
  if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found"
  }
  uplevel #0 source flow/kit.tcl
  suppress_msg 1212
  foreach lib $::corner_libs {
    if {$corner eq "fast"} {
      set lib [string map {_SS_ _FF_} $lib]
    }
    need_file $lib
    read_liberty $lib
  }
  foreach lib $::macro_libs {
    need_file $lib
    read_liberty $lib
  }
}
