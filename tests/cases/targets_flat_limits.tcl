# Limits that no layout meets: positive slack far beyond the period, and no
# room for insertion delay or skew.
set limit(setup_wns) 100.0
set limit(setup_tns) 100.0
set limit(hold_wns) 100.0
set limit(hold_tns) 100.0
set limit(insertion) 0.001
set limit(skew) 0.0001
