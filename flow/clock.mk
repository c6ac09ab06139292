# siceq clock tree settings

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaves drive at most 8.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Tree buffers
# Left to choose, the tree builder takes sg13g2_buf_16 for every buffer, and
# in release 1.2 its 1,689 buffers drew 20.0 mW of the 47.5 mW. A tree
# buffer drives two branches of at most 100 um and a leaf at most eight
# flops, about 40 fF, which a buf_8 drives within 15 ps of a buf_16 at the
# slow corner, at half the internal energy and input load. buf_4 leaves put
# the latest register 0.2 ns later, which the 2.7 ns insertion limit does
# not allow. The clk_cfg tree and the clock gates' drivers stay strong.
export SICEQ_TREE_ROOT_BUFFER = sg13g2_buf_8
export SICEQ_TREE_BUFFER = sg13g2_buf_8
export SICEQ_TREE_SINK_BUFFER = sg13g2_buf_8
export SICEQ_TREE_STRONG_CLOCK = clk_cfg
export SICEQ_TREE_STRONG_BUFFER = sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Trunk
# The trunk is built before the tree builder runs, which then grows trees
# only below the taps and the clock gates.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export SICEQ_TRUNK_BUFFER = sg13g2_buf_16

# Balancing
# Subtrees more than 0.40 ns ahead of the latest register are delayed, which
# leaves 0.2 ns of the 0.6 ns skew limit to routing. The estimate that the
# balancing reads put run 11's registers within 0.05 ns of their routed
# arrivals.
export SICEQ_SKEW_TARGET = 0.40
export SICEQ_BALANCE_BUFFER = sg13g2_buf_4

# The routed-database ECO balances only a clock whose registers spread over
# 0.50 ns with the sign-off extraction. No routing is left to come by then,
# so the tree builder's 0.2 ns allowance shrinks to the ECO route's own 0.1,
# and a tree that meets that is left as routed.
export SICEQ_ECO_SKEW_TARGET = 0.50

# Repeaters
# A far group of sinks whose slew at the slow corner is over 0.15 ns gets a
# repeater every 450 um. The slew of those long wires hardly changes from
# corner to corner, so the typical limit is applied as it stands.
export SICEQ_REPEATER_BUFFER = sg13g2_buf_8
export SICEQ_CLOCK_WIRE_LIMIT = 450
export SICEQ_CLOCK_SLEW_LIMIT = 0.15
