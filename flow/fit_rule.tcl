if {[info commands derive_sizes_at_target] ne ""} { rename derive_sizes_at_target {} }
rename derive_sizes derive_sizes_at_target
proc derive_sizes {} {
    set figures [design_figures]
    set allowance [allowances $figures]
    set cells [expr {[dict get $figures cell_area] + [dict get $allowance scan] + [dict get $allowance hold]
                     + [dict get $allowance clock] + [dict get $allowance spares]}]
    lassign $::frozen_core left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set rows [expr {int(round($height / $::row_height))}]
    set taps [expr {$rows * (ceil($width / $::tap_distance) + 2) * [master_area $::tap_master]}]
    set used [expr {($cells + $taps + [dict get $figures macro_area]) / ($width * $height)}]
    puts [format "fit rule: %.1f%% of the frozen core at the end, at most %.1f%%" [expr {100 * $used}] \
              [expr {100 * $::fit_utilization}]]
    if {$used > $::fit_utilization} {
        error [format "the netlist no longer fits the frozen outline: with its allowances it needs %.1f%% of the frozen core, over the fit rule of %.1f%%" \
                   [expr {100 * $used}] [expr {100 * $::fit_utilization}]]
    }

    # Regions and keep-outs, with the outline check taken at the fit rule
    set target $::target_utilization
    set ::target_utilization $::fit_utilization
    catch {derive_sizes_at_target} message options
    set ::target_utilization $target
    return -options $options $message
}
