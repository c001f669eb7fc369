# Bad input: a spare flop clocked by core_clk, a spare inverter left movable and a spare NAND
# that repair may remove
set flop [$block findInst spare_00_flop0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
[$block findInst spare_01_inv0] setPlacementStatus PLACED
[$block findInst spare_02_nand0] setDoNotTouch 0
