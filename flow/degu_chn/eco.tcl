# Top ECO on the routed database: no edits. The far clock pins that r18 mended here by ECO are
# moved before global routing since r19 (flow/scripts/clock_reach.tcl).
