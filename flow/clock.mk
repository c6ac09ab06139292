# siceq clock tree settings

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaves drive at most 8.
# Tree buffers stand up to 200 um apart. At 100 um, with the placement of
# release 1.3's RTL, the clk_cfg trees, whose registers lie at both ends of
# the die, grew to 16 levels and their latest register came 2.82 ns after
# the pin, over the 2.7 ns limit. At 200 um it came at 2.43 ns and the core
# clock's at 2.51 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# Tree buffers
# The tree builder lays out every tree with sg13g2_buf_16, as in release
# 1.2, whose 1,689 tree buffers drew 20.0 mW of its 47.5 mW. The tree step
# then swaps the core clock's tree buffers for sg13g2_buf_8, which drives a
# tree stage of about 40 fF within 15 ps of a buf_16 at the slow corner, at
# half the internal energy and input load. The clk_cfg trees and the
# buffers that drive clock gates keep the buf_16, because their latest
# registers set the insertion. buf_4 leaves put the latest register 0.2 ns
# later. The plan's power section gives the figures.
export SICEQ_TREE_BUILD_BUFFER = sg13g2_buf_16
export SICEQ_TREE_BUFFER = sg13g2_buf_8

# Far registers
# A register more than this far from its leaf's driver moves to a nearer
# leaf of its own tree. With sparse clk_cfg registers the tree builder left
# two handshake flops 1.4 mm from their leaf, behind four repeaters.
export SICEQ_CLOCK_REHANG = 400

# Gated-tree roots
# A root buffer more than this far from its clock gate moves beside it, so
# that the gate drives a short stub. At the slow corner a gate drove 140 um
# at 0.169 ns in run 26 and 155 um at 0.193 ns in run 27.
export SICEQ_GATE_ROOT_DISTANCE = 40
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
