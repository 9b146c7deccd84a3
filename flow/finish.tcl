source flow/common.tcl
source $::env(SETTINGS)

source flow/checks.tcl

load_stage eco

# supplies of the fill and every other added cell
global_connect
check_supplies
check_placement -verbose

# final views of the layout, written before any extraction
save_stage final
write_def $::env(OUT)/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(OUT)/final.v
