# Repair margins at global routing

# Keep 30% of each capacitance limit in hand in the repair after global
# routing. Sign-off's extraction gave a flop output 12% over its 300 fF limit
# where this repair, at 10%, had seen the net within bounds.
set ::env(CAP_MARGIN) 30
