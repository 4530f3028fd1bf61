# A saved stage to DEF and netlist: CDIST_ODB, CDIST_OUT (folder), CDIST_NAME
read_db $::env(CDIST_ODB)
file mkdir $::env(CDIST_OUT)
write_def $::env(CDIST_OUT)/$::env(CDIST_NAME).def
write_verilog $::env(CDIST_OUT)/$::env(CDIST_NAME).v
