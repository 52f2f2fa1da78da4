source flow/settings.tcl
source flow/common.tcl

set mode $::env(VIEW_MODE)
read_corner_libraries
read_db $build_dir/final.odb
foreach corner {slow fast} { read_spef -corner $corner $build_dir/views/${top}_$corner.spef }

# CONSTRAINTS
# Read as sign-off reads them behind the tree, but with both corners loaded: each port delay then takes
# the register nearest the mean clock arrival at both corners as its reference, so one file serves both.
set ::clock_tree_built 1
read_sdc constraints/scd_$mode.sdc
set view $build_dir/views/${top}_$mode.sdc
write_sdc $view

# SINGLE-CORNER FORM
# With two corners loaded the driving cell is written with the slow library's name, which a reader of
# the fast corner lacks, and each memory derate comes once per corner. The cell is left to the reader's
# libraries and each derate is kept once.
set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file
set kept {}
foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    } elseif {[string match "set_timing_derate *" $line]} {
        if {[info exists seen($line)]} continue
        set seen($line) 1
    }
    lappend kept $line
}
set file [open $view w]
puts $file [join $kept \n]
close $file
