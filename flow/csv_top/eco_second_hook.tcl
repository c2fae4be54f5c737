# STEPS OF THE ECO'S SECOND ROUND AT THE TOP

# Nothing to do before the second extraction. Renaming the nets that bear
# their instances' names here, inside the timing session, left the session's
# timing wrong (hold -1.04 ns at ss where a fresh session read -0.05 ns), so
# the new nets keep their names until the final stage renames them.
proc second_round_before_extraction {} {
}

# The first round's antenna diodes may slow a partition output's wire again:
# such an output gets its buffer beside the partition pin (first-round hook).
# An earlier version split every net that carried eight or more diodes with a
# buffer halfway; on the closure layout that made 67 new antenna nets, 448
# diodes and a detailed route from 5,825 violations that had not converged
# after five hours (record "Closure pass"), so piles are left to the slew and
# antenna checks.
proc second_round_repair {} {
  puts $::report "second round: [buffer_partition_outputs] partition outputs buffered"
}
