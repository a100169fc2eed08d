# Layout constraints: the functional clocks with scan_en left free

# Clocks
source constraints/period.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

source constraints/common.sdc
source constraints/interface.sdc

# Scan inputs
# They reach only scan inputs of flops, which are live here but not in the
# functional mode, so only this file gives them a delay.
set core_scan_in {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$mgmt -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[15]}]

# Scan outputs
# The stitch stage drives each scan_out through an AND with scan_en, so the
# ports are constant 0 in the functional mode and carry their chain's last flop
# only in shift. Chains 0 to 14 run in the core domain and chain 15 in the
# register port domain.
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$mgmt -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[15]}]

# Scan enable
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$mgmt -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt -min 0 -add_delay [get_ports scan_en]

# Shift paths at the core clock
# scan_en and the core chains' ports change only at the 10 ns shift rate, so
# their setup gets twelve core periods (9,996 ps at 833 ps, 9,228 ps at 769 ps,
# both inside the 10 ns shift period) and hold stays at the launch
# edge. Internal scan paths keep a single cycle, which is where hold repair acts.
set_multicycle_path -setup 12 -from [get_ports {scan_en scan_in[*]}] -to [get_clocks clk]
# Hold back at the launch edge for the shift inputs above
set_multicycle_path -hold 11 -from [get_ports {scan_en scan_in[*]}] -to [get_clocks clk]
# Core chain outputs at the shift rate
set_multicycle_path -setup 12 -from [get_clocks clk] -to [get_ports {scan_out[*]}]
# Hold back at the launch edge for the chain outputs
set_multicycle_path -hold 11 -from [get_clocks clk] -to [get_ports {scan_out[*]}]
