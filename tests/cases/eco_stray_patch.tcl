# ECO stage bad input: one buffer sized up, and a patch drawn over a shape of a net that the ECO
# leaves alone. The stage must fail on that net, although its shapes cover the same area as before.
set buffer [lindex [get_cells -filter "ref_name == BUFx3_ASAP7_75t_L"] 0]
replace_cell $buffer BUFx4f_ASAP7_75t_L

set block [ord::get_db_block]
set touched {}
foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $touched [$net getName]] < 0} {
    break
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shape ""
$paths begin [$net getWire]
while {$shape eq "" && [$paths getNextPath $path]} {
  while {[$paths getNextShape $path_shape]} {
    if {![[$path_shape cget -shape] isVia]} {
      set shape [$path_shape cget -shape]
      break
    }
  }
}
if {$shape eq ""} {
  error "ECO case: [$net getName] has no wire segment"
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$shape getTechLayer] ROUTED
$encoder addPoint [$shape xMin] [$shape yMin]
$encoder addRect 0 0 [$shape getDX] [$shape getDY]
$encoder end
utl::report "ECO case: patch added to [$net getName] on [[$shape getTechLayer] getName]"
