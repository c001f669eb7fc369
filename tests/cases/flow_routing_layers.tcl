# Bad input: routing allowed one layer higher than the level owns
$block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]
