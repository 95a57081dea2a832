# A mode's constraints as the timer resolves them, so that they stand without the project's
# sourced files. The design is timed on its built clock tree.
source [file join [file dirname [info script]] link_level.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
