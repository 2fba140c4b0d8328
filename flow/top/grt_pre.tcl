# -----------------------------------------------------------------------------
# grt_pre.tcl : wide rule on the long port nets
# -----------------------------------------------------------------------------

# The north and south pins stand over the slices, about 200 um from the
# spine's rows, and their nets run the whole way from the pin's driver.
# With single-width wires the slew at the far end came within 10% of the
# 320 ps limit, and over it on one AHB input, so nets longer than 100 um from
# their pin take double width and spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
create_ndr -name port_wide -width {M2:M7 *2} -spacing {M2:M7 *2}

set wide 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set reach 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set reach [expr {max($reach, abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter]))}]
  }
  if {$reach > 100 * $dbu} {
    assign_ndr -ndr port_wide -net [$net getName]
    incr wide
  }
}
utl::info FLW 916 "grt: $wide port nets longer than 100 um take the wide rule"

# Port input hold
# The port registers behind the ports' clock gates are clocked about 20 ps
# later once the clock wires are routed, while the input budgets count from
# the mean arrival, so their input paths lose that much hold after this
# step. The repair that follows global routing sees the loss in advance
# through a lower minimum input delay, and the post hook reads the SDC again.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_input_delay {*}$core_clock -min -20 $port_inputs
