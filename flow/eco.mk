# siceq routed-database ECO settings

# Output buffers' input ramps
# Each output port's sg13g2_buf_4 must see at most 0.30 ns of input slew at
# the slow corner (SICEQ_PORT_DRIVE_SLEW, the port-ramps check's limit), the
# ramp that the models' slew range assumes (0.097 ns at the pin with 40 fF,
# the heaviest load that the targets allow; 0.057 ns with a link's 10 fF, in
# the kit's slow Liberty). The ECO cuts every ramp over
# SICEQ_PORT_DRIVE_TARGET, read with the sign-off extraction before the ECO,
# into segments of at most 800 um, each driven by an sg13g2_buf_8, which
# drives 0.17 pF of wire in about 0.16 ns. The target is half the limit,
# since a ramp that the ECO leaves can double: a new net that the ECO routes
# beside an old one adds its coupling. In run 31, with a target of 0.25 ns,
# the new net of cfg_e_wdata[27]'s buffer ran beside cfg_e_wdata[28]'s,
# whose flop drives 320 um, and added 32.7 fF to its 27.4 fF; that ramp rose
# from 0.248 to 0.440 ns. Other ramps that the ECO left moved by up to
# +0.028 ns (run 28).
export SICEQ_PORT_DRIVE_SLEW = 0.30
export SICEQ_PORT_DRIVE_TARGET = 0.15
export SICEQ_PORT_DRIVE_SEGMENT = 800
export SICEQ_PORT_DRIVE_CELL = sg13g2_buf_8

# Hold slack that a setup path must keep for the ECO to remove a delay cell
# from it, with the sign-off extraction. The hold repair that follows tops
# the path up to its own 0.05 ns margin without breaking setup, so a removal
# needs only to leave hold met.
export SICEQ_GIVE_BACK_MARGIN = 0.0
export SICEQ_GIVE_BACK_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Late clock sinks
# A register clock pin later than 2.60 ns with the sign-off extraction moves
# to the clock net of the nearest register within 60 um on the same buffer
# chain that arrives by 2.59 ns. The 0.10 ns under the 2.7 ns insertion limit
# is left for the ECO route and the sign-off's extraction of it. The 0.01 ns
# margin only makes sure that a move gains time. In run 44 the two reset
# status flops beside the clk_cfg pin arrived at 2.72 ns, and the nearest
# earlier registers of their chain, 34 um away, at 2.580 ns, which a 0.10 ns
# margin refused.
export SICEQ_LATE_SINK_LIMIT = 2.60
export SICEQ_LATE_SINK_MARGIN = 0.01
export SICEQ_LATE_SINK_RADIUS = 60
