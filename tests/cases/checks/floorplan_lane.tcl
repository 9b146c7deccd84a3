set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# a standard cell pushed against the west block buffer
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set buffer $inst
    }
}
set cell [[lindex [[[$block findBTerm lane_valid] getNet] getITerms] 0] getInst]
$cell setPlacementStatus PLACED
$cell setLocation [expr {[[$buffer getBBox] xMin] - 1 * $dbu}] [[$buffer getBBox] yMin]

# lane_valid routed on M8, above the lane's M6 ceiling
set net [[$block findBTerm lane_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {10 * $dbu}] [expr {10 * $dbu}]
$encoder addPoint [expr {20 * $dbu}] [expr {10 * $dbu}]
$encoder end

# lane_valid moved one M5 track east, off the pitch of the other north pins
foreach bpin [[$block findBTerm lane_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set moved [list [expr {[$box xMin] + round(0.048 * $dbu)}] [$box yMin] [expr {[$box xMax] + round(0.048 * $dbu)}] [$box yMax]]
    }
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$moved
}
