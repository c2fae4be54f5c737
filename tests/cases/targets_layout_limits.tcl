# Limits that no layout meets.
set limit(hold_share_pct) 0.0
set limit(utilization_pct) {50.0 50.0}
set limit(outline) {3.0 3.0}
set limit(channel_um) 0.0
set limit(die_aspect) {2.0 2.0}
