# Release 1.4: the read side of the elastic buffer records a late marker
# Edits as cell, pin, net. _45509_ is the AND4 of arrival_now: !arrival_valid, !release_seen,
# head_visible and the head's tag. Its B input moves from net3048 (release_seen's QN through the
# placement buffer place3065, which keeps its three other loads) to _00262_, aligned's QN. That
# gives !aligned && head_marker && !arrival_valid with no cell added.
set edits [list \
  _45509_ B _00262_]

set eco_title "ECO chn_part release 1.4 on release 1.2's final database"
