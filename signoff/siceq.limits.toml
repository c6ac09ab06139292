# siceq: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the 34,000-cell estimate
cells = 68000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 120 MHz at the slow corner
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Configuration clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Sample chain between abutted twins
[[timing.port]]
name = ["smp_w_*", "smp_e_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# North descriptor link
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
load_ff = 20.0

# South soft-symbol link
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20.0

# Register port, west and east
[[timing.port]]
name = ["cfg_w_*", "cfg_e_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers of every port, and loads of the abutted links
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Eight users at three iterations within one packet airtime
[[goal]]
figure = "bench_packet_cycles"
max = 60000

# Sample chain, west input to east output
[[goal]]
figure = "bench_max_chain_cycles"
max = 3

# Outline frozen at RTL freeze: 3,188.64 x 910.98 um, sized from the frozen
# RTL's synthesis at 52% starting utilization with a 3.5 to 1 aspect
[[goal]]
figure = "die_area_um2"
max = 2905000
