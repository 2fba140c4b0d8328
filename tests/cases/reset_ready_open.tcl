# -----------------------------------------------------------------------------
# reset_ready_open.tcl : req_ready[0] left without a driver
# -----------------------------------------------------------------------------

set net [[[ord::get_db_block] findBTerm "req_ready\[0\]"] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    puts "reset_ready_open: [[$iterm getInst] getName] no longer drives req_ready\[0\]"
    $iterm disconnect
  }
}
