# Registers that a data input reaches or that drive an output, by instance name

proc port_registers {} {
    global async_inputs
    set data_inputs [list]
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [concat clk mgmt_clk $async_inputs scan_en]} {
            lappend data_inputs $port
        }
    }
    set registers [dict create]
    foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    return $registers
}
