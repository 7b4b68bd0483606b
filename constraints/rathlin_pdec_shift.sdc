# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# TEST PINS
# Scan shift: the resets bypass their synchronizers, so the chains can be loaded under reset.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays a timed input here. Held by case analysis in both modes, it
# would sit at one value in every mode, and with SE at 1 OpenSTA passes no edge
# through the ASAP7 clock gate, so the gated registers would go untimed in shift.

source [file join [file dirname [info script]] rathlin_pdec_common.sdc]

# CLK_CORE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# scan enable and chains 0 to 14
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 500 [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set_input_delay {*}$outside -min 0 [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set_output_delay {*}$outside -max 500 [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_output_delay {*}$outside -min 0 [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]

# LLR ingest
set_input_delay {*}$outside -max 500 [get_ports {llr_valid llr_first llr_last llr_tag* llr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {llr_valid llr_first llr_last llr_tag* llr_data*}]
set_output_delay {*}$outside -max 500 [get_ports llr_ready]
set_output_delay {*}$outside -min 0 [get_ports llr_ready]

# descriptors
set_input_delay {*}$outside -max 500 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max 500 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# results
set_input_delay {*}$outside -max 500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# CLK_REG PORTS
set outside [at_mean_arrival clk_reg]

# register port
set_input_delay {*}$outside -max 500 [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chain 15
set_input_delay {*}$outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
