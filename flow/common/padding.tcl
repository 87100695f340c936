# ==========================================================================
# padding.tcl  One site each side of cells with five or more signal pins
# ==========================================================================

# The legalizer keeps padding in its own session, so every stage that
# legalizes cells sources this first.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}

set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: one site each side of [llength $padded_masters] masters"
