source flow/common.tcl
source $::env(SETTINGS)

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc put_macro {inst x y orient {x_grid 0.216}} {
    global dbu
    # macro pins sit on the M4 track grid, and the origin on the placement grid
    set x [snap $x $x_grid]
    set y [expr {floor($y / 0.048) * 0.048}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set maps [macro_instances fakeram_256x64]
set buffers [macro_instances fakeram7_128x64]
if {[llength $maps] != 2 || [llength $buffers] != 2} {
    error "macros: expected 2 fakeram_256x64 and 2 fakeram7_128x64, found [llength $maps] and [llength $buffers]"
}

# lane map against the west edge, flush with the north side where the
# register bus enters, pins facing east into a channel of their own
set x $core_left
foreach inst $maps {
    lassign [macro_size $inst] width height
    put_macro $inst $x [expr {$core_top - $height}] MY
    set x [expr {$x + $width + $map_channel_um}]
}
set map_right [expr {$x - $map_channel_um}]

# block buffer back to back on the data path, pins facing west and east,
# centred in the core east of the lane map so that the decoder surrounds it
# and the input logic lies between it and the phy pins
# The pair abuts, because a gap narrower than two halos leaves slivers of
# rows that the power grid cannot repair.
lassign [macro_size [lindex $buffers 0]] width height
set centre [expr {($map_right + $macro_halo_um + $core_right) / 2}]
set y [expr {($core_bottom + $core_top - $height) / 2}]
put_macro [lindex $buffers 0] [expr {$centre - $width}] $y R0
set abutment [expr {double([[[lindex $buffers 0] getBBox] xMax]) / $dbu}]
put_macro [lindex $buffers 1] $abutment $y MY 0.001

# rows and taps around the macros
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
tapcell -distance $tap_distance_um -tapcell_master [primary_cell TAPCELL] -endcap_master [primary_cell TAPCELL]

source flow/checks.tcl
check_macros

save_stage macros
