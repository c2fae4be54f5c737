# Limits that no layout meets: positive slack far beyond the period, no room
# for insertion delay or skew, and a negative count of drivers without parasitics.
set limit(setup_wns) 100.0
set limit(setup_tns) 100.0
set limit(hold_wns) 100.0
set limit(hold_tns) 100.0
set limit(insertion) 0.001
set limit(skew) 0.0001
set limit(incomplete_drivers) -1
