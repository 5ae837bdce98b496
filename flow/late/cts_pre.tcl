# ----------------------------------------------------------------
# cts_pre.tcl
# Clock wire values and SRAM clock pins before the tree
# ----------------------------------------------------------------

# Clock wires are routed on M4 and M5; the platform's estimate for
# clock wires is far higher than M5's resistance.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a tree of their own and clock
# them far earlier than the registers around them. Their clock pins
# leave the clock nets here and join the register tree after it is built
# (cts_post.tcl). Partitions stay on the clock nets: the builder balances
# them with the insertion delay from their timing views.
set ::flb_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::flb_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "flb: [llength $::flb_sram_clock_pins] SRAM clock pins taken off the clock nets"
