read_db $::env(POWER_SOURCES_ODB)
source [file join [file dirname [info script]] power_sources.tcl]
