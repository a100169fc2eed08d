# Deliberately bad constraints: the flow must stop on a port that does not exist.
source constraints/flow.sdc
set_input_delay -clock clk 100 [get_ports in_databus]
