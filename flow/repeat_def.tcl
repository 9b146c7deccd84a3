source flow/common.tcl
source $::env(SETTINGS)

read_kit
read_db $::env(ODB)
write_def $::env(DEF)
