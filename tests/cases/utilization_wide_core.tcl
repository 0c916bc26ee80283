# CORE 12% WIDER AND TALLER, SAME RING
set die [$block getDieArea]
set core [$block getCoreArea]
set grow_x [expr {[$core dx] * 12 / 100}]
set grow_y [expr {[$core dy] * 12 / 100}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow_x}] [expr {[$core yMax] + $grow_y}]]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow_x}] [expr {[$die yMax] + $grow_y}]]
