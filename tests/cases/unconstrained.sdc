# Deliberately bad constraints: clocks alone leave every port and many
# endpoints unconstrained, and the flow must stop.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
