# Clock tree preparation

# Estimate clock wires as routed
# The platform estimates clock wires at about 51 ohm/um, while the tree is routed on M4 and M5, where
# M5 has about 19. Balanced with the higher figure, the tree's delay buffers over-compensated long
# branches: in the routed run 'flow' the gated branches arrived up to 120 ps before the free
# registers at the fast corner.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off clk_core while the tree is built
# The tree builder puts macros on a tree of their own and balances it against the registers with
# delay buffers; the plan hangs the macros on the register tree instead. The pins are joined again
# in flow/post_cts.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] == 0} {
  error "pre_cts: no macro clock pin found"
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off for the tree"
