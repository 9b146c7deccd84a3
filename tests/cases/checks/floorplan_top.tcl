set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane 3 eight microns east, a channel of about 12 um
set lane [$block findInst u_lane3]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + 8 * $dbu}] $y

# a pattern table macro turned upside down
foreach inst [$block getInsts] {
    if {[string match *u_column_table/u_high* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
    }
}

# cap_valid moved from the north edge to the west edge
set bpin [lindex [[$block findBTerm cap_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 [expr {60 * $dbu}] $height [expr {60 * $dbu + $width}]

# first flops of chains 16 and 20 swap their scan inputs
proc first_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set net [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    error "no scan flop behind $port"
}
set char_input [first_flop scan_in\[16\]]
set apb_input [first_flop scan_in\[20\]]
set char_net [$char_input getNet]
set apb_net [$apb_input getNet]
$char_input disconnect
$apb_input disconnect
$char_input connect $apb_net
$apb_input connect $char_net
