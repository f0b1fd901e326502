# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins come off the clock net here and are hung
# on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "macro [$inst getName] is not clocked by clk"
  }
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "SRAM CLOCK: [llength $::sram_clock_pins] macro clock pins taken off clk"
