# siceq routed-database ECO settings

# Output buffers' input ramps
# Each output port's sg13g2_buf_4 must see at most 0.40 ns of input slew at
# the slow corner. At its constraint load of 10 fF the buffer then gives
# about 0.062 ns at the pin (the kit's slow Liberty), which leaves the
# abutted link wire and the extraction gap within the 0.100 ns up to which
# the models are checked. A slower ramp is cut into segments of at most
# 800 um, each driven by an sg13g2_buf_8, which drives 0.17 pF of wire in
# about 0.16 ns.
export SICEQ_PORT_DRIVE_SLEW = 0.40
export SICEQ_PORT_DRIVE_SEGMENT = 800
export SICEQ_PORT_DRIVE_CELL = sg13g2_buf_8
