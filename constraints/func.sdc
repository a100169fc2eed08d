# Functional mode

# Clocks
source constraints/period.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

source constraints/common.sdc

# Scan off
# scan_en is held low in this mode, which selects the functional data input of
# every scan flop and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/interface.sdc

# Scan outputs
# Each scan_out is gated by scan_en and so is constant 0 here. They get no
# budget in this mode.

# Scan inputs
# scan_in reaches only the scan inputs of flops, which carry no data while
# scan_en is low, and the specification gives it no functional budget. We bound
# it like the asynchronous inputs instead of leaving it untimed.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]
# Scan data has no hold relation in this mode
set_false_path -hold -from [get_ports {scan_in[*]}]
