# Functional port budgets, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# Ingress stream
set ingress [get_ports {in_data[*] in_valid in_sop in_eop in_empty[*]}]
set_input_delay {*}$core -max 375 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 375 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Egress stream
set egress [get_ports {out_data[*] out_valid out_sop out_eop out_empty[*] out_disp[*]}]
set_output_delay {*}$core -max 415 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 415 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$mgmt -max 2000 $register_in
set_input_delay {*}$mgmt -min 0 $register_in
set_output_delay {*}$mgmt -max 2000 $register_out
set_output_delay {*}$mgmt -min 0 $register_out
