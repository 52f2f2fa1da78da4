# Prints the slow-corner Liberty files of the cells and memories, as the flow reads them.
set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
source flow/settings.tcl
puts [join $slow_libs " "]
