# port bits of a netlist's module, each bus bit as name[index]
proc netlist_ports {path module} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "module $module (" $text]
    if {$start < 0} {
        error "$path has no module $module"
    }
    set ports {}
    foreach line [split [string range $text $start [string first endmodule $text $start]] "\n"] {
        if {![regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> msb lsb name]} continue
        if {$msb eq ""} {
            lappend ports $name
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
    return $ports
}
