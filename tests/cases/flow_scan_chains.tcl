# Bad input: scan chain 1 made to end on a write pointer synchronizer's first stage
set first_stage [$block findInst {u_elastic_buf.u_write_ptr_sync.stage1\[0\]$_DFF_P_}]
set end_net [[$block findBTerm {scan_out[1]}] getNet]
foreach iterm [$end_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
foreach iterm [$buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect [[$first_stage findITerm QN] getNet]
  }
}
