include = "signoff/siceq.limits.toml"
design = "design.json"

# The decks on a 3 mm2 die outlast the stock time-outs
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/siceq/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/siceq/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/siceq/$variant/6_final.gds"

# Run the kit's main rules as a release does at this size. The extra rules
# take over an hour on this die.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/siceq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siceq_shift.sdc"]

# Scan chains between abutted twins, in both modes
[[timing.port]]
name = ["scan_w_si*", "scan_e_so*"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# While the tester shifts, the functional ports keep their functional budgets
[[timing.port]]
name = ["smp_w_*", "smp_e_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["cfg_w_*", "cfg_e_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Resets in system use
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside pins, asserted and released through a two-stage synchronizer in each domain that uses them"

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_req", "u_cfg_sync.config_ack", "u_cfg_sync.status_req", "u_cfg_sync.status_ack"]
reason = "four-phase request and acknowledge levels of the configuration and status handshakes"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_word", "u_cfg_sync.status_word"]
reason = "held words, loaded before the acknowledge rises and captured behind a clock gate that the synchronized acknowledge opens"

# Position strap
[[crossing]]
scheme = "static"
from = ["strap_pos"]
reason = "tied at the chip level for each copy and never changed while a clock runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_w_si*", "scan_e_so*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, open while the clock of the flop ahead is low"

[[allow]]
what = "unread_input"
names = ["desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]"]
reason = "reserved bits of every descriptor beat, which the interface guide defines as ignored"

# Four abutted copies: register port, sample chain and resets along the row
[[extra_bench]]
top = "siceq_row_tb"
files = ["tb/siceq_model.sv", "tests/siceq_row_tb.sv"]
plusargs = ["+test=registers", "+test=resets +seed=1", "+test=resets +seed=2"]
