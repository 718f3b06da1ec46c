# Hold repair of the ends that miss the margin
# The router's own option leaves the ends that already meet the margin as they are, where its repair would
# otherwise pad every end near it too. The caller gives the margin in ns in hold_repair_margin.
repair_timing -hold -hold_margin $hold_repair_margin -hold_missed_only
