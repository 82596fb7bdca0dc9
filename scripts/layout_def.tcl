# ------------------------------------------------------------------
# layout_def.tcl: DEF of a database for the layout picture
# ------------------------------------------------------------------

read_db $::env(BFD_ODB)
write_def $::env(BFD_DEF)
exit
