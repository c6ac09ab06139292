# siceq routed-database ECO settings

# Output buffers' input ramps
# Each output port's sg13g2_buf_4 must see at most 0.30 ns of input slew at
# the slow corner, the ramp that the models' slew range assumes (0.097 ns at
# the pin with 40 fF, the heaviest load that the targets allow; 0.057 ns with
# a link's 10 fF, in the kit's slow Liberty). A slower ramp is cut into
# segments of at most 800 um, each driven by an sg13g2_buf_8, which drives
# 0.17 pF of wire in about 0.16 ns.
export SICEQ_PORT_DRIVE_SLEW = 0.30
export SICEQ_PORT_DRIVE_SEGMENT = 800
export SICEQ_PORT_DRIVE_CELL = sg13g2_buf_8
