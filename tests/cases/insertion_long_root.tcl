# -----------------------------------------------------------------------------
# insertion_long_root.tcl : the slice clock behind eight buffers
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port   [$block findBTerm clk]
set root   [$port getNet]
set sinks  [$root getITerms]
lassign [list [[$port getBBox] xMin] [[$port getBBox] yMax]] x y

# Every sink moves to the chain's last net
set previous $root
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $master "clock_root_buffer_$stage"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_root_$stage"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set previous $net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $previous
}
