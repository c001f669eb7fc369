# Bad input: lane_clk moved along the west edge to its south end, on the same layer
set moved [$block findBTerm lane_clk]
set bpin [lindex [$moved getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x_max [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 1008 $x_max 1032
