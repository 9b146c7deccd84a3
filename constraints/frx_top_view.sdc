# timing views leave clk_char and pclk undriven, because write_timing_model
# would add the driver's delay to every arc of the model
# The func constraints are read unchanged, since they are an input of every
# stage of the top, and only their set_driving_cell skips the clock ports.
rename set_driving_cell func_set_driving_cell
proc set_driving_cell {args} {
    set data_inputs [all_inputs -no_clocks]
    set ports {}
    foreach port [lindex $args end] {
        if {$port in $data_inputs} {
            lappend ports $port
        }
    }
    func_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
source constraints/frx_top_func.sdc
rename set_driving_cell {}
rename func_set_driving_cell set_driving_cell
