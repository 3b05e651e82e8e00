# Setup repair of the worst paths on the placed design
# Only the worst slack is chased: the total is left to the stages after the tree, where it is
# judged with the clock's real arrivals.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations $::env(NCS_PLACE_REPAIR_ITERATIONS) -verbose
