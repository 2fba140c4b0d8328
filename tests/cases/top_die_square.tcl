# -----------------------------------------------------------------------------
# top_die_square.tcl : the top's die made square
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set side  [expr {max([$die dx], [$die dy])}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [expr {[$die yMin] + $side}]]
