# -----------------------------------------------------------------------------
# cts_pre.tcl : slice clock pins held off the register tree
# -----------------------------------------------------------------------------

# The slices get a spine tree of their own after the register tree is built,
# so their clock pins leave the clock net here. The tree builder would
# otherwise put them on a macro tree and balance it with its own estimate of
# their insertion delay.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lme_slice"} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
    error "cts: clk of [$inst getName] is not on the clk port"
  }
  lappend ::slice_clock_pins $iterm
  $iterm disconnect
}
if {[llength $::slice_clock_pins] != 6} {
  error "cts: [llength $::slice_clock_pins] slice clock pins, expected 6"
}
utl::info FLW 921 "cts: 6 slice clock pins held off the register tree"
