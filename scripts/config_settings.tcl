# ==========================================================================
# config_settings.tcl  Reader of a level's config.mk assignments
# ==========================================================================

# Sourced by the checks with the file's path in config_file. Continued
# lines are joined, and each NAME = value, ?= or := assignment is kept.
set settings {}
set stream [open $config_file]
set text [regsub -all {\\\n} [read $stream] " "]
close $stream
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}

# Value of one setting, empty if unset
proc setting {key} {
  if {![dict exists $::settings $key]} {
    return ""
  }
  return [dict get $::settings $key]
}
