source flow/common.tcl
source $::env(SETTINGS)

source flow/checks.tcl

load_stage eco

# setup-critical cells and slow drivers to SLVT
# The eco stage's last round can leave a few ps of setup at SS or a pin
# over its slew limit, because its slew repairs follow its timing repairs.
# An SLVT cell keeps the LVT cell's footprint and pins, so the routed wires
# stay as they are. The layout is timed in a session of its own, because
# extraction drops the router's patches from the database that it reads.
set swaps $::env(OUT)/reports/slvt_swaps.txt
file delete $swaps
set ::env(SWAPS_FILE) $swaps
exec >@stdout 2>@stderr openroad -exit -no_init -no_splash -threads $::env(THREADS) \
    -log $::env(OUT)/logs/final_swaps.log flow/swaps.tcl
set block [ord::get_db_block]
set handle [open $swaps]
set swapped 0
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        error "final: cannot swap $name to $master"
    }
    $inst swapMaster $twin
    incr swapped
}
close $handle
puts "final: $swapped cells swapped to SLVT"

# supplies of the fill and every other added cell
global_connect
check_supplies
check_placement -verbose

# final views of the layout, written before any extraction
save_stage final
write_def $::env(OUT)/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(OUT)/final.v
