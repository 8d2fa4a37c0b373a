# ------------------------------------------------------------------------------
# checkpoint.tcl
# Database and DEF at the end of a stage
# ------------------------------------------------------------------------------

write_db  $::env(DB_OUT).odb
write_def $::env(DB_OUT).def
