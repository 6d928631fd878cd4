# Lane 1 moved 600 um east, past the core edge
set lane [[ord::get_db_block] findInst {u_core.gen_lane\[1\].u_lane}]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + 600000}] $y
