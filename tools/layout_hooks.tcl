# laypnr's hold repair pads ends that already meet the margin unless
# -hold_missed_only is given. On a routed database that padding moved
# functional paths of the top by 0.3 ns for no miss in shift mode.
set eco_hold_options {-hold_missed_only}
