# Scan shift mode at 100 MHz

# Clocks
# The core period still bounds the crossings (constraints/common.sdc).
source constraints/period.sdc
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

source constraints/common.sdc

# Every port at 2.0 ns against its domain's shift clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

set core_in [get_ports {in_data[*] in_valid in_sop in_eop in_empty[*] out_ready}]
set core_out [get_ports {in_ready out_data[*] out_valid out_sop out_eop out_empty[*] out_disp[*]}]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
lappend core_in {*}[get_ports $core_scan_in]
lappend core_out {*}[get_ports $core_scan_out]
lappend register_in {*}[get_ports {scan_in[15]}]
lappend register_out {*}[get_ports {scan_out[15]}]

set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$mgmt -max 2000 $register_in
set_input_delay {*}$mgmt -min 0 $register_in
set_output_delay {*}$mgmt -max 2000 $register_out
set_output_delay {*}$mgmt -min 0 $register_out

# Scan enable, timed as a port into both domains
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$mgmt -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt -min 0 -add_delay [get_ports scan_en]
