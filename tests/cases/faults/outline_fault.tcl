# A known-bad outline for the floorplan check: the die is one placement site narrower
# than the frozen one.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] - 54}] [$die yMax]]
