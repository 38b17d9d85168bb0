# The patched layout's database, read from its DEF, for the hand-off views.
source [file join [file dirname [info script]] setup.tcl]

read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
