# ==========================================================================
# view_insertion.tcl  Clock insertion inside the partition, from its view
# ==========================================================================

# Sourced by clock_balance.tcl and eco_trim.tcl. The earliest and latest
# clock insertion from the partition's clock pin to its registers, as the
# timing view states them (min_clock_tree_path and max_clock_tree_path), in
# the view's time unit (ps), as {min max}.
proc view_insertion {path} {
  set stream [open $path]
  set view   [read $stream]
  close $stream
  set found {}
  foreach side {min max} {
    set pattern [string cat {timing_type\s*:\s*} $side {_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $view -> time]} {
      error "view_insertion: no ${side}_clock_tree_path in $path"
    }
    lappend found $time
  }
  return $found
}
