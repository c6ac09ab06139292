# siceq port budgets

# Register budgets against each clock's mean arrival, and the abutted links'
# hold margin.
#
# Every input of a link from an abutted twin (sample chain, register port,
# scan) has a minimum input delay of -0.5 ns, and every output to a twin a
# minimum output delay of 0 ns. The neighbour's data then leaves no earlier
# than its mean clock arrival, and hold repair here leaves room for the
# chip-level allowance of 0.5 ns between the two copies' clock pins, at every
# corner. The plan derives the figure under "Two abutted copies".

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# Sample chain, west in and east out
set_input_delay {*}$core -max 3.0 [get_ports {smp_w_*}]
set_input_delay {*}$core -min -0.5 [get_ports {smp_w_*}]
set_output_delay {*}$core -max 3.0 [get_ports {smp_e_*}]
set_output_delay {*}$core -min 0.0 [get_ports {smp_e_*}]

# Scan chains, west in and east out
set_input_delay {*}$core -max 3.0 [get_ports {scan_w_si*}]
set_input_delay {*}$core -min -0.5 [get_ports {scan_w_si*}]
set_output_delay {*}$core -max 3.0 [get_ports {scan_e_so*}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_e_so*}]

# Descriptor link, north
set_input_delay {*}$core -max 3.8 [get_ports {desc_valid desc_last desc_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {desc_valid desc_last desc_data*}]
set_output_delay {*}$core -max 3.8 [get_ports {desc_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {desc_ready}]

# Soft-symbol link, south
set_input_delay {*}$core -max 4.2 [get_ports {sym_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {sym_ready}]
set_output_delay {*}$core -max 4.2 [get_ports {sym_valid sym_last sym_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {sym_valid sym_last sym_data*}]

# Register port, request west to east
set_input_delay {*}$cfg -max 8.0 [get_ports {cfg_w_req cfg_w_we cfg_w_addr* cfg_w_wdata*}]
set_input_delay {*}$cfg -min -0.5 [get_ports {cfg_w_req cfg_w_we cfg_w_addr* cfg_w_wdata*}]
set_output_delay {*}$cfg -max 8.0 [get_ports {cfg_e_req cfg_e_we cfg_e_addr* cfg_e_wdata*}]
set_output_delay {*}$cfg -min 0.0 [get_ports {cfg_e_req cfg_e_we cfg_e_addr* cfg_e_wdata*}]

# Register port, acknowledge east to west
set_input_delay {*}$cfg -max 8.0 [get_ports {cfg_e_ack cfg_e_rdata*}]
set_input_delay {*}$cfg -min -0.5 [get_ports {cfg_e_ack cfg_e_rdata*}]
set_output_delay {*}$cfg -max 8.0 [get_ports {cfg_w_ack cfg_w_rdata*}]
set_output_delay {*}$cfg -min 0.0 [get_ports {cfg_w_ack cfg_w_rdata*}]
