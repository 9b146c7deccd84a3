yosys -import
source [file join [file dirname [info script]] common.tcl]
source $::env(SETTINGS)

set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out

# kit views as black boxes
set cell_liberty [kit_cell_liberty SS $map_flavours]
foreach lib [concat [kit_cell_liberty SS] [kit_macro_liberty]] {
    read_liberty -lib $lib
}
set liberty_args {}
foreach lib $cell_liberty {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# rtl
foreach file $::env(RTL_FILES) {
    read_verilog $file
}
hierarchy -check -top $design
foreach module $synth_blackboxes {
    blackbox $module
}
hierarchy -check -top $design

# generic synthesis with the hierarchy kept
synth -top $design -noabc
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [primary_cell BUFx2]"
puts $handle "set_load 3.9"
close $handle
abc -D $abc_delay_ps {*}$liberty_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -hicell [primary_cell TIEHIx1] H -locell [primary_cell TIELOx1] L
insbuf -buf [primary_cell BUFx2] A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cell count on a flat copy
tee -q -o $out/synth_stat.txt stat -top $design {*}$liberty_args
design -save mapped
setattr -set synchronizer_stage 1 *frx_sync*/t:*DFF*
scratchpad -set flatten.separator /
flatten
set instances [tee -q -s result.string select -count $design/c:*]
set flops [tee -q -s result.string select -count $design/t:DFF* $design/t:SDF*]
set gates [tee -q -s result.string select -count $design/t:ICG*]
set macros [tee -q -s result.string select -count $design/t:fakeram*]
set area_text [tee -q -s result.string stat {*}$liberty_args]
set area 0.0
regexp {Chip area for (?:top )?module [^:]*:\s*([0-9.]+)} $area_text -> area
set sync_cells [split [string trim [tee -q -s result.string select -list $design/a:synchronizer_stage]] "\n"]
design -load mapped

proc count_of {text} {
    regexp {(\d+) objects} $text -> number
    return $number
}
set handle [open $out/synth_cells.txt w]
puts $handle [format "%-12s %s" instances [count_of $instances]]
puts $handle [format "%-12s %s" flops [count_of $flops]]
puts $handle [format "%-12s %s" clock_gates [count_of $gates]]
puts $handle [format "%-12s %s" macros [count_of $macros]]
puts $handle [format "%-12s %s" area_um2 $area]
close $handle

# synchronizer instances, which no scan chain may end on
set sync_instances {}
foreach cell $sync_cells {
    set cell [string trim $cell]
    if {$cell eq ""} continue
    set path [string range $cell [expr {[string length $design] + 1}] end]
    lappend sync_instances [file dirname $path]
}
set handle [open $out/synchronizers.txt w]
foreach path [lsort -unique $sync_instances] {
    puts $handle $path
}
close $handle
