# Margins, port electricals and clock crossings shared by every mode

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both SRAM views are characterized at the typical corner only, so their
# delays get a 10% derate in place of 5% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {out_data[*] out_valid out_sop out_eop out_empty[*] out_disp[*]}]
set_load 5 [get_ports {in_ready reg_ack reg_rdata[*] scan_out[*]}]

# Core and register port clocks
set core_registers [all_registers -clock clk]
set register_port_registers [all_registers -clock mgmt_clk]

# The two clocks are asynchronous. The request and acknowledge pass two-flop
# synchronizers, and the held address, data, row and read data are sampled only
# under a synchronized level, so each direction is bounded to one core period.
# The bounds name registers, not clocks, so that scan_en stays a plain port.
set_max_delay -ignore_clock_latency $core_period -from $core_registers -to $register_port_registers
# Same bound from the register port side into the core
set_max_delay -ignore_clock_latency $core_period -from $register_port_registers -to $core_registers
# No hold relation between asynchronous clocks, core to register port
set_false_path -hold -from $core_registers -to $register_port_registers
# No hold relation between asynchronous clocks, register port to core
set_false_path -hold -from $register_port_registers -to $core_registers

# Asynchronous resets
# rst_n and mgmt_rst_n have no clock at the pin and only feed their domains'
# reset synchronizers, so they get the crossing bound in place of a port delay.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n mgmt_rst_n}]
# Asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]
