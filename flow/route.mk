# siceq routing and finishing settings

# Repair after global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Antenna repair
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Antenna diodes at the SRAMs (flow/macro_diodes.tcl)
# A diode within 20 um of a pin, or of a macro pin's halo, on the same net
# counts as beside it. No diode takes a cell driver past Liberty's fanout
# limit of 8: a buffer parts the pin from a full net first.
export SICEQ_DIODE_CELL = sg13g2_antennanp
export SICEQ_DIODE_BUFFER = sg13g2_buf_4
export SICEQ_DIODE_REACH = 20
export SICEQ_DIODE_FANOUT = 8

# Fill
# Use plain fill only. The kit's decap cells break M1.b once placed after
# detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO
# Macro inputs over 0.5 ns of slew at the slow corner get a buffer of their
# own, which keeps them clear of the SRAMs' 0.595 ns limit.
export SICEQ_MACRO_SLEW_LIMIT = 0.5
