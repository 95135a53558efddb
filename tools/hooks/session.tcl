# Session hook

# Work harder at setup repair
# At the normal effort the fourth change's partition missed setup by 39.4 ps after the clock tree on
# capture's start paths, which synthesis builds 23 gates deep (run copies-1). Placed and repaired
# at high effort it met setup by 1.7 ps there and by 5.4 ps after routing (run effort-1).
set_effort high
