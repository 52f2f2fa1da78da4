package require json

# SETTINGS
set corner $::env(LIBERTY_CORNER)
set model $::env(LIBERTY_MODEL)
set cell_library $::env(LIBERTY_CELLS)
set signoff_dir $::env(LIBERTY_SIGNOFF)
set build_dir $::env(LIBERTY_BUILD)
set design $::env(LIBERTY_DESIGN)
set limit_files $::env(LIBERTY_LIMITS)
set mode func
set top liberty_top

# Clock and interface of each port, by the first pattern that matches. Chain 7 is on clk_cfg.
set port_clocks {
    s_axis_pix_* clk_core
    m_axis_rec_* clk_core
    s_axil_*     clk_cfg
    rst_core_n   clk_core
    rst_cfg_n    clk_cfg
    scan_*[7]    clk_cfg
    scan_*       clk_core
}
set interfaces {
    s_axis_pix_* pixels
    m_axis_rec_* records
    s_axil_*     axi-lite
    rst_core_n   rst_core_n
    rst_cfg_n    rst_cfg_n
    scan_*       scan
}

# Functional mode holds the scan enable low.
set mode_constants {scan_en 0}

# The block's on-chip variation each way, as in its derates. The model keeps it in its setup and hold arcs but
# leaves it off its clock-to-output arcs, so the top applies it to the model's delays as the block did.
set ocv 0.05

# The model comes from the flow's own extraction and timer. On this layout the flow's final report reads the
# worst setup and hold slack within 4 ps of the sign-off at SS and within 0.3 ps at FF, and the mean clock
# arrivals within 3.4 ps at SS. The allowance takes 5 ps at SS and scales it by the corners' cell delays.
set allowances {SS 5.0 FF 3.0}

set failures 0
proc verdict {item ok text} {
    puts [format "%-12s %s  %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts "LIBERTY $::corner CHECK [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

proc stop {item text} {
    verdict $item 0 $text
    finish
}

# A name pattern is a glob whose brackets are literal, as in the specification's lists.
proc name_matches {patterns name} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { return 1 }
    }
    return 0
}

proc first_match {table name} {
    foreach {pattern value} $table { if {[name_matches [list $pattern] $name]} { return $value } }
    return ""
}

# Port names with bus bits folded into ranges, as s_axis_pix_tdata[15:10].
proc compact {names} {
    set order {}
    set indices {}
    foreach name $names {
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} { set base $name; set index "" }
        if {![dict exists $indices $base]} { lappend order $base }
        dict lappend indices $base {*}$index
    }
    set parts {}
    foreach base $order {
        set bits [lsort -integer -decreasing -unique [dict get $indices $base]]
        if {![llength $bits]} { lappend parts $base; continue }
        set high [lindex $bits 0]
        set low $high
        foreach bit [concat [lrange $bits 1 end] x] {
            if {$bit ne "x" && $bit == $low - 1} { set low $bit; continue }
            lappend parts [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
            set high $bit
            set low $bit
        }
    }
    return [join $parts {, }]
}

proc interface_of {name direction} {
    return "[first_match $::interfaces $name] [expr {$direction eq "input" ? "in" : "out"}]"
}

# SPECIFICATION
# The limit files are read as one-line keys under table headers. Any other line stops the check.
proc toml_value {text} {
    set text [string trim $text]
    if {[regexp {^"([^"]*)"$} $text -> string]} { return $string }
    if {[string index $text 0] eq "\["} {
        set stack {{}}
        foreach token [regexp -all -inline {"[^"]*"|\[|\]|[^\s,\[\]"]+} $text] {
            switch -- $token {
                \[ { lappend stack {} }
                \] {
                    if {[llength $stack] < 2} { error "unbalanced array $text" }
                    set inner [lindex $stack end]
                    set stack [lrange $stack 0 end-1]
                    lset stack end [linsert [lindex $stack end] end $inner]
                }
                default {
                    if {[llength $stack] < 2} { error "unbalanced array $text" }
                    lset stack end [linsert [lindex $stack end] end [string trim $token \"]]
                }
            }
        }
        if {[llength $stack] != 1 || [llength [lindex $stack 0]] != 1} { error "unbalanced array $text" }
        return [lindex $stack 0 0]
    }
    if {[string index $text 0] eq "\{"} { return $text }
    if {[string is double -strict $text] || $text in {true false}} { return $text }
    error "unknown value $text"
}

proc read_toml {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set entries {}
    set entry {table ""}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^\[\[?([A-Za-z0-9_.]+)\]\]?$} $line -> table]} {
            lappend entries $entry
            set entry [dict create table $table]
            continue
        }
        if {![regexp {^([A-Za-z0-9_.]+)\s*=\s*(.+)$} $line -> key text]} { error "$file:$number: unparsed line" }
        if {[catch { dict set entry $key [toml_value $text] } message]} { error "$file:$number: $message" }
    }
    lappend entries $entry
    return $entries
}

proc in_mode {entry} {
    expr {![dict exists $entry modes] || $::mode in [dict get $entry modes]}
}

set specification {}
foreach file $limit_files {
    if {[catch { lappend specification {*}[read_toml $file] } message]} { stop limits "cannot read $file: $message" }
}

# The first entry that names a clock binds it.
set clock_limits {}
foreach entry $specification {
    if {[dict get $entry table] ne "timing.clock" || ![in_mode $entry]} continue
    foreach name [dict get $entry name] {
        if {[dict exists $clock_limits $name]} continue
        lassign [dict get $entry uncertainty_ns] hold setup
        dict set clock_limits $name [dict create period [expr {1000 * [dict get $entry period_ns]}] \
            setup [expr {1000 * $setup}] hold [expr {1000 * $hold}]]
    }
}
if {[dict size $clock_limits] != 2} { stop limits "[dict size $clock_limits] clocks in $mode mode in $limit_files, not 2" }

set unread_inputs {}
set constant_outputs {}
foreach entry $specification {
    if {[dict get $entry table] ne "allow"} continue
    switch [dict get $entry what] {
        unread_input { lappend unread_inputs {*}[dict get $entry names] }
        constant_output { lappend constant_outputs {*}[dict get $entry names] }
    }
}

# Every key of [[timing.port]] that applies to a port in this mode. Two values for one key stop the check.
proc port_limits {name} {
    set found {}
    foreach entry $::specification {
        if {[dict get $entry table] ne "timing.port" || ![in_mode $entry] || ![name_matches [dict get $entry name] $name]} continue
        dict for {key value} $entry {
            if {$key in {table name modes}} continue
            if {[dict exists $found $key] && [dict get $found $key] ne $value} { error "$name has $key [dict get $found $key] and $value" }
            dict set found $key $value
        }
    }
    return $found
}

# MODEL
read_liberty $cell_library
if {[catch { read_liberty $model } message]} { stop model "cannot read $model: $message" }
set cell [lindex [get_lib_cells -quiet */$design] 0]
if {$cell eq ""} { stop model "$model holds no cell $design" }

# TOP
# Every port of the model is wired to a top-level port of the same name.
set bits {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} continue
    set name [get_name $pin]
    set base $name
    set index {}
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    dict lappend bits $base {*}$index
    dict set directions $base [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {base indices} $bits {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "    [dict get $directions $base] $range$base;"
    lappend connections "        .$base\($base\)"
}
file mkdir $build_dir
set netlist $build_dir/${top}_$corner.v
set channel [open $netlist w]
puts $channel "module $top ([join [dict keys $bits] {, }]);"
puts $channel [join $declarations \n]
puts $channel "    $design u_scd (\n[join $connections ,\n]\n    );\nendmodule"
close $channel
read_verilog $netlist
if {![link_design $top]} { stop model "the top netlist does not link" }

# CLOCKS
foreach clock [dict keys $clock_limits] {
    set period [dict get $clock_limits $clock period]
    create_clock -name $clock -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports $clock]
    set_clock_uncertainty -setup [dict get $clock_limits $clock setup] [get_clocks $clock]
    set_clock_uncertainty -hold [dict get $clock_limits $clock hold] [get_clocks $clock]
    verdict top 1 [format "%s %.1f ps, uncertainty %.0f ps setup and %.0f ps hold" $clock $period \
        [dict get $clock_limits $clock setup] [dict get $clock_limits $clock hold]]
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay -net_delay [expr {1 - $ocv}]
set_timing_derate -late -cell_delay -net_delay [expr {1 + $ocv}]
dict for {port value} $mode_constants { set_case_analysis $value [get_ports $port] }

# BOUNDARY AND BUDGETS
set ports {}
set boundaries {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[catch { set limits [port_limits $name] } message]} { stop limits $message }
    set clock [expr {[dict exists $clock_limits $name] ? "" : [first_match $port_clocks $name]}]
    dict set ports $name [dict create direction $direction clock $clock setup {} hold {}]
    if {$clock eq "" && ![dict exists $clock_limits $name]} { stop limits "$name is on no interface of this check" }

    set boundary {}
    if {$direction eq "input" && [dict exists $limits driver]} {
        set driver [lindex [get_lib_cells -quiet */[dict get $limits driver]] 0]
        if {$driver eq ""} { stop limits "no driver cell [dict get $limits driver] in $cell_library" }
        set output [lindex [get_lib_pins -of_objects $driver -filter "direction == output"] 0]
        set_driving_cell -lib_cell [get_name $driver] -pin [get_name $output] $port
        set boundary "driven by [get_name $driver]"
    } elseif {$direction eq "output" && [dict exists $limits load_ff]} {
        set_load [dict get $limits load_ff] $port
        set boundary "[dict get $limits load_ff] fF"
    } else {
        stop limits "$name has no driver or load"
    }
    if {$clock eq ""} continue

    set side [expr {$direction eq "input" ? "input" : "output"}]
    set period [dict get $clock_limits $clock period]
    if {[dict exists $limits ${side}_ns]} {
        lassign [lmap value [dict get $limits ${side}_ns] { expr {1000 * $value} }] least most
    } elseif {[dict exists $limits ${side}_pct]} {
        lassign [lmap value [dict get $limits ${side}_pct] { expr {$period * $value / 100} }] least most
    } else {
        stop limits "$name has no $side budget in $mode mode"
    }
    set_${side}_delay -clock $clock -max $most $port
    set_${side}_delay -clock $clock -min $least $port
    dict set boundaries [interface_of $name $direction] [format "%g to %g ps on %s, %s" $least $most $clock $boundary] 1
}
dict for {interface texts} $boundaries {
    verdict top 1 "$interface: [join [dict keys $texts] {; }]"
}

# ARCS
set role_words {setup setup hold hold {Reg Clk to Q} clock-to-output}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL"} continue
    dict lappend arcs [get_name [$arc_set to]] [list [$arc_set role] [get_name $from]]
}

# Each port's arcs against what its direction and clock ask for. Unread inputs, constant outputs and inputs
# held by the mode must have none.
set arc_problems {}
set timed_counts {}
set quiet_ports {}
dict for {name facts} $ports {
    set clock [dict get $facts clock]
    if {$clock eq ""} continue
    set direction [dict get $facts direction]
    set interface [interface_of $name $direction]
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$direction eq "input"} {
        set wanted {setup hold}
        set quiet [expr {[name_matches $unread_inputs $name] || [dict exists $mode_constants $name]}]
    } else {
        set wanted {{Reg Clk to Q}}
        set quiet [name_matches $constant_outputs $name]
    }
    set problems {}
    if {$quiet} {
        if {[llength $found]} { lappend problems "arcs from [lsort -unique [lmap arc $found { lindex $arc 1 }]] on a port that is never timed" }
        dict lappend quiet_ports $interface $name
    } else {
        foreach role $wanted {
            set clocks [lsort -unique [lmap arc $found { if {[lindex $arc 0] ne $role} continue; lindex $arc 1 }]]
            if {![llength $clocks]} {
                lappend problems "no [dict get $role_words $role] arc"
            } elseif {$clocks ne [list $clock]} {
                lappend problems "[dict get $role_words $role] arc on [join $clocks { and }], not $clock"
            }
        }
        foreach arc $found {
            if {[lindex $arc 0] ni $wanted} { lappend problems "a [lindex $arc 0] arc from [lindex $arc 1]" }
        }
        dict incr timed_counts $interface
    }
    if {[llength $problems]} { dict lappend arc_problems $interface "$name: [join [lsort -unique $problems] {, }]" }
}
foreach interface [lsort -unique [concat [dict keys $timed_counts] [dict keys $quiet_ports]]] {
    if {[dict exists $arc_problems $interface]} {
        verdict arcs 0 "$interface: [join [dict get $arc_problems $interface] {; }]"
        continue
    }
    set kinds [expr {[string match "* in" $interface] ? "setup and hold arcs" : "clock-to-output arcs"}]
    set count [expr {[dict exists $timed_counts $interface] ? [dict get $timed_counts $interface] : 0}]
    set text "$interface: $kinds on the port's own clock at $count [expr {$count == 1 ? "port" : "ports"}]"
    if {[dict exists $quiet_ports $interface]} { append text ", none on [compact [dict get $quiet_ports $interface]]" }
    verdict arcs 1 $text
}

# The scan ports belong to shift mode. The scan flops' SI checks and the chains' last flops are timed whatever
# the enable holds, so the model times scan_in and scan_out at the functional period, and the enable has no arc.
set scan_clocks {}
dict for {name facts} $ports {
    if {![string match scan_* $name] || [dict exists $mode_constants $name] || ![dict exists $arcs $name]} continue
    dict lappend scan_clocks [lsort -unique [lmap arc [dict get $arcs $name] { lindex $arc 1 }]] $name
}
set held [lmap {name value} $mode_constants {
    format "%s %s arcs, held at %s" $name [expr {[dict exists $arcs $name] ? "with" : "without"}] $value
}]
puts "note: scan ports in $mode mode: [join [lmap {clocks names} $scan_clocks { format "%s on %s" [compact $names] $clocks }] {; }];\
    [join $held {, }]; shift timing is not in this model"

# TOP SLACK
# Worst setup and hold slack of each timed port at the top, in ps.
proc top_slack {name direction side} {
    set endpoint [expr {$direction eq "input" ? [get_pins u_scd/$name] : [get_ports $name]}]
    set worst ""
    foreach path_end [find_timing_paths -to $endpoint -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set top_worst {}
dict for {name facts} $ports {
    set clock [dict get $facts clock]
    if {$clock eq ""} continue
    set direction [dict get $facts direction]
    foreach side {max min} check {setup hold} {
        set slack [top_slack $name $direction $side]
        dict set ports $name $check $slack
        if {$slack eq ""} continue
        set key [list [interface_of $name $direction] $clock $check]
        if {![dict exists $top_worst $key] || $slack < [lindex [dict get $top_worst $key] 0]} {
            dict set top_worst $key [list $slack $name]
        }
    }
}

set table $build_dir/ports_$corner.tsv
set channel [open $table w]
puts $channel "port\tdirection\tclock\tsetup_ps\thold_ps"
dict for {name facts} $ports {
    if {[dict get $facts clock] eq ""} continue
    set figures [lmap check {setup hold} {
        expr {[dict get $facts $check] eq "" ? "-" : [format %.2f [dict get $facts $check]]}
    }]
    puts $channel [join [list $name [dict get $facts direction] [dict get $facts clock] {*}$figures] \t]
}
close $channel

# SIGN-OFF
# Per-endpoint lines of the sign-off's timing run: slack MIN_MAX CHECK FLAG SLACK_NS ENDPOINT STARTPOINT. An input
# counts where it starts an endpoint's worst path, an output where it is the endpoint.
set tsv $signoff_dir/timing/$mode/$corner/sta.tsv
if {[catch { open $tsv } channel]} { stop signoff "cannot read $tsv" }
set signoff_worst {}
set signoff_ports {}
set references {}
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    switch [lindex $fields 0] {
        reference {
            if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} { stop signoff "$tsv:$number: unparsed reference line" }
            dict set references [lindex $fields 1] [expr {1000 * [lindex $fields 3]}]
        }
        slack {
            lassign $fields - side check flag slack endpoint startpoint
            if {[llength $fields] != 7 || ![string is double -strict $slack]} { stop signoff "$tsv:$number: unparsed slack line" }
            set output [string match "output *" $check]
            set port [expr {$output ? $endpoint : $startpoint}]
            if {![dict exists $ports $port] || [dict get $ports $port clock] eq ""} continue
            set direction [dict get $ports $port direction]
            if {$direction ne ($output ? "output" : "input")} continue
            set check [lindex $check end]
            set slack [expr {1000 * $slack}]
            set key [list [interface_of $port $direction] [dict get $ports $port clock] $check]
            if {![dict exists $signoff_worst $key] || $slack < [lindex [dict get $signoff_worst $key] 0]} {
                dict set signoff_worst $key [list $slack $port]
            }
            if {![dict exists $signoff_ports $port $check] || $slack < [dict get $signoff_ports $port $check]} {
                dict set signoff_ports $port $check $slack
            }
        }
    }
}
close $channel
if {![dict size $signoff_worst]} { stop signoff "no port slack in $tsv" }
foreach clock [dict keys $clock_limits] {
    if {![dict exists $references $clock]} { stop signoff "no reference arrival of $clock in $tsv" }
}

# The report's worst output slacks, and any worst slack that starts at an input, must be the table's, or the
# two come from different runs.
set report $signoff_dir/report.json
if {[catch { set channel [open $report]; set document [::json::json2dict [read $channel]]; close $channel } message]} {
    stop signoff "cannot read $report: $message"
}
if {[catch { set items [dict get $document checks slack items] }]} { stop signoff "no slack check in $report" }
set compared 0
foreach item $items {
    set name [dict get $item name]
    if {![regexp "^(output_)?(setup|hold)/$mode/$corner\$" $name -> output check]} continue
    if {![regexp {^(\S+) ns .*, (\S+) to (\S+)$} [dict get $item text] -> value start end]} { stop signoff "$report: unparsed item $name" }
    set value [expr {1000 * $value}]
    set port [expr {$output ne "" ? $end : $start}]
    if {![dict exists $signoff_ports $port $check]} {
        if {$output ne ""} { stop signoff "$report: $name ends at $port, which the table does not hold" }
        continue
    }
    set figure [dict get $signoff_ports $port $check]
    verdict signoff [expr {abs($value - $figure) < 0.1}] [format "%s %.2f ps at %s in the report, %.2f ps in the table" $name $value $port $figure]
    incr compared
}
if {$compared < 2} { stop signoff "$report: $compared slack items compared, not the two output ones at least" }

# INSERTION SPREAD
# The model's clock tree path arcs give the nominal early and late insertion delay over all its registers.
set channel [open $model]
set text [read $channel]
close $channel
set spreads {}
foreach clock [dict keys $clock_limits] {
    set start [string first "pin(\"$clock\")" $text]
    set next_pin [string first "    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$next_pin < 0 ? "end" : $next_pin}]]
    set tables {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"} $side]
        if {$start < 0 || ![regexp $pattern $group -> values]} { stop model "no $side clock tree path on $clock in $model" }
        dict set tables $side [split $values ,]
    }
    set spread 0.0
    foreach low [dict get $tables min] high [dict get $tables max] {
        if {![string is double -strict $low] || ![string is double -strict $high]} { stop model "unreadable clock tree path on $clock" }
        set spread [expr {max($spread, ($high - $low) / 2)}]
    }
    dict set spreads $clock $spread
}

# COMPARISON
# The sign-off counts a port's budget from its reference register's late arrival on setup and early arrival on
# hold, and its table gives that register's midway arrival L. The model folds the insertion delay into its
# arcs, so at the top
#     input setup    model = sign-off + L (1 + ocv) + c
#     input hold     model = sign-off - L (1 - ocv) + c
#     output setup   model = sign-off - L (1 + ocv) - c
#     output hold    model = sign-off + L (1 - ocv) - c
# where c is the part of that register's early-late difference which the derate does not explain. It lies
# between 0 and half the spread of the model's clock tree paths, and the allowance comes on top.
# An input counts in the sign-off table only where it starts an endpoint's worst path, so its figure there is
# an upper bound of its worst slack, and only a model figure above the band fails.
set allowance [dict get $allowances $corner]
foreach key [lsort -unique [concat [dict keys $top_worst] [dict keys $signoff_worst]]] {
    lassign $key interface clock check
    set label "$interface $check $clock"
    if {![dict exists $top_worst $key] || ![dict exists $signoff_worst $key]} {
        verdict slack 0 "$label: [expr {[dict exists $top_worst $key] ? "the sign-off table" : "the model"}] gives no figure"
        continue
    }
    lassign [dict get $top_worst $key] top_slack top_port
    lassign [dict get $signoff_worst $key] signoff_slack signoff_port
    set input [string match "* in" $interface]
    set latency [expr {[dict get $references $clock] * (1 + ($check eq "setup" ? $ocv : -$ocv))}]
    set shift [expr {$input == ($check eq "setup") ? $latency : -$latency}]
    set expected [expr {$signoff_slack + $shift}]
    set residual [expr {$top_slack - $expected}]
    set spread [dict get $spreads $clock]
    if {$input} {
        set low [expr {-$allowance}]
        set high [expr {$spread + $allowance}]
        set ok [expr {$residual <= $high}]
    } else {
        set low [expr {-$spread - $allowance}]
        set high $allowance
        set ok [expr {$residual >= $low && $residual <= $high}]
    }
    set text [format "%s: model %+.1f ps (%s), sign-off %+.1f ps (%s) %+.1f = %+.1f, off by %+.1f, band %+.1f to %+.1f" \
        $label $top_slack $top_port $signoff_slack $signoff_port $shift $expected $residual $low $high]
    if {$input && $residual < $low} { append text ", below it, where the table may not show the port's worst path" }
    verdict slack $ok $text
}

finish
