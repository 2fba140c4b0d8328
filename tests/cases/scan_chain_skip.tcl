# -----------------------------------------------------------------------------
# scan_chain_skip.tcl : chain 0 bypasses its tenth flop
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# The scan input pin on a net, through buffers
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master] && [$iterm isInputSignal]} {
      return [next_scan_pin [[$inst findITerm Y] getNet]]
    }
  }
  error "scan_chain_skip: no scan input on [$net getName]"
}

set net [[$block findBTerm "scan_in\[0\]"] getNet]
set nets {}
for {set position 1} {$position <= 11} {incr position} {
  set input [next_scan_pin $net]
  lappend nets [$input getNet]
  set net [[[$input getInst] findITerm QN] getNet]
}

# The eleventh flop takes what the tenth took
$input disconnect
$input connect [lindex $nets end-1]
puts "scan_chain_skip: [[$input getInst] getName] now follows the ninth flop"
