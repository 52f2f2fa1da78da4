# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set top scd
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L R SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $flavour }]
set memory_masters {fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64}
set slow_libs {}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
foreach master $memory_masters { lappend slow_libs $platform_dir/lib/NLDM/$master.lib }
# The fast corner reads the same groups at FF. The memories have one typical view, which serves both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set rc_script $platform_dir/setRC.tcl
set func_sdc constraints/scd_func.sdc
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# FLOORPLAN
set target_utilization 0.56
set max_aspect 1.5
set stack_masters {fakeram7_256x256 fakeram7_256x256}
set min_macro_edge_gap 14.0
set core_margin 2.16

# FROZEN OUTLINE
# The die, the core and the pin places are the contract with the top level, recorded at RTL freeze from the
# floorplan of run R2. The netlist of the day must fit them at the target utilization; it never moves them.
set frozen_die {195.048 172.800}
set frozen_core {2.160 2.160 192.888 170.640}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 1.08

# ALLOWANCES
set flop_pattern {^DFF[HL]QNx[0-9]+_ASAP7_75t_(L|R|SL)$}
set scan_flop_pattern {^SDF[HL]x[0-9]+_ASAP7_75t_(L|R|SL)$}
set plain_flop DFFHQNx1_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
# Spare cells as a share of the synthesized cell area. The spares of scd came by an ECO after its outline was
# frozen, so it reserves none.
set spare_area_share 0.0
set clock_buffer BUFx4_ASAP7_75t_L
set sinks_per_clock_buffer 16
set clock_tree_levels_factor 1.25

# MACROS
# Unit instances by region; synthesis keeps their names as prefixes of register names.
set region_units(west) {u_pix u_ds u_hist}
set region_units(channel) {u_search}
set region_units(east) {u_class u_gop u_ctrl u_cfg}
set west_column {fakeregfile_128x64 fakeram7_128x64}
set east_memories {fakeram_256x64}
set channel_fill 0.55
set keepout_fill 0.5
set min_keepout 2.16

# PINS
set pin_table flow/pin_places.tcl
set pin_layer(west) M4
set pin_layer(east) M4
set pin_layer(north) M5
set pin_layer(south) M5
set pin_length 0.192

# POWER GRID
set rail_width 0.018
set strap(M5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap(M6) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set top_strap_width 1.6
set top_strap_pitch 21.6
set top_cut_pitch 0.114
set top_stack_cuts 5
set macro_grid_halo 1.08
set supply_pin_layer M9

# ROUTING LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_only_layers {M8 M9}
set routing_adjustment 0.25

# PLACEMENT
set placement_density 0.62
set placement_seed 1

# SCAN
set scan_chains 8
set cfg_chain 7
set scan_band_rows 10
set scan_enable_port scan_en

# CLOCK TREE
# Clock wires are estimated as M5, where the tree runs, not by the platform's value for all wires.
set clock_wire_layer M5
set clock_max_skew 20
set clock_delay_buffer BUFx4_ASAP7_75t_R
# A memory clock pin loads 25 fF, as much as fifty register clock pins.
set memory_clock_buffers(single) BUFx12f_ASAP7_75t_R
set memory_clock_buffers(double) BUFx16f_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# TIMING REPAIR
# Pin uncertainty replaces the clock's: at the memories' clock pins the specification's 8 ps of hold
# uncertainty and 20 ps of margin for their typical-only view.
set setup_margin 5
set hold_margin 5
set memory_hold_uncertainty 28

# FILL
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# DERIVED SIZES
# Worked out from the synthesized netlist by the floorplan and macro stages, and printed by both.
proc derive_sizes {} {
    global core_width core_height west_width channel_width keepout stack_masters west_column east_memories
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set figures [design_figures]
    set allowance [allowances $figures]
    set cells [expr {[dict get $figures cell_area] + [dict get $allowance scan] + [dict get $allowance hold]
                     + [dict get $allowance clock] + [dict get $allowance spares]}]
    set macros [dict get $figures macro_area]
    lassign [derive_core $cells $macros] core_width core_height tap_area

    # The netlist must fit the frozen core at the target utilization and aspect ratio; the regions are then
    # laid out across the frozen core, not the derived one.
    set needed [expr {($cells + $tap_area + $macros) / $::target_utilization}]
    lassign $::frozen_core frozen_left frozen_bottom frozen_right frozen_top
    set frozen_width [expr {$frozen_right - $frozen_left}]
    set frozen_height [expr {$frozen_top - $frozen_bottom}]
    puts [format "derived core %.3f x %.3f um, %.0f um2 needed at %.0f%%; frozen core %.3f x %.3f um, %.0f um2, utilization %.1f%%" \
              $core_width $core_height $needed [expr {100 * $::target_utilization}] $frozen_width $frozen_height \
              [expr {$frozen_width * $frozen_height}] \
              [expr {100 * ($cells + $tap_area + $macros) / ($frozen_width * $frozen_height)}]]
    set tolerance [expr {$::site_width / 2}]
    if {$core_width > $frozen_width + $tolerance || $core_height > $frozen_height + $tolerance} {
        error [format "the netlist no longer fits the frozen outline: at %.0f%% utilization and aspect at most %.1f it needs a core of %.3f x %.3f um (%.0f um2), the frozen core is %.3f x %.3f um (%.0f um2)" \
                   [expr {100 * $::target_utilization}] $::max_aspect $core_width $core_height $needed \
                   $frozen_width $frozen_height [expr {$frozen_width * $frozen_height}]]
    }
    if {max($frozen_width, $frozen_height) / min($frozen_width, $frozen_height) > $::max_aspect} {
        error [format "the frozen core %.3f x %.3f um is over the aspect limit of %.1f" $frozen_width $frozen_height $::max_aspect]
    }
    set core_width $frozen_width
    set core_height $frozen_height
    set rows [expr {int(round($core_height / $::row_height))}]

    # Keep-outs in front of each memory's pin edge: room for the hold buffers of its inputs.
    set hold_area [expr {$::hold_buffers_per_input * [master_area $::hold_buffer]}]
    foreach name $::memory_masters {
        set master [$db findMaster $name]
        set keepout($name) [keepout_depth $master]
    }

    # Region widths: the search channel holds its share of the cells and the thumbnails' hold buffers at
    # the channel fill. West and east split what is left so that both reach the same fill, the east
    # counting the room above the third thumbnail; each keeps at least its memories, their keep-outs and
    # a row long enough for taps.
    set thumbnail [$db findMaster [lindex $stack_masters 0]]
    set thumbnail_width [microns [$thumbnail getWidth]]
    set thumbnail_height [microns [$thumbnail getHeight]]
    set spread [expr {[dict get $figures cell_area] + [dict get $allowance scan] + [dict get $allowance clock]
                      + [dict get $allowance spares]}]
    foreach region {west channel east} {
        set share($region) [register_share $::region_units($region)]
        set area($region) [expr {$share($region) * $spread}]
        set memories($region) 0.0
    }
    foreach inst [macro_instances] {
        set master [$inst getMaster]
        set name [$master getName]
        set region [expr {$name in $west_column ? "west" : $name in $east_memories ? "east" : "channel"}]
        set area($region) [expr {$area($region) + [input_count $master] * $hold_area}]
        if {$region ne "channel"} { set memories($region) [expr {$memories($region) + [master_area $name]}] }
    }
    set channel_width [expr {ceil($area(channel) / ($core_height * $::channel_fill) / $::site_width) * $::site_width}]
    set rest [expr {$core_width - 2 * $thumbnail_width - $channel_width}]
    set above [expr {$thumbnail_width * ($core_height - $thumbnail_height)}]
    set fill [expr {($area(west) + $area(east)) / ($rest * $core_height + $above - $memories(west) - $memories(east))}]
    set west_width [expr {($area(west) / $fill + $memories(west)) / $core_height}]
    foreach side {west east} names [list $west_column $east_memories] {
        set column($side) 0.0
        foreach name $names {
            set column($side) [expr {max($column($side), [microns [[$db findMaster $name] getWidth]] + $keepout($name))}]
        }
    }
    set least [expr {ceil(($column(west) + $::min_macro_edge_gap) / $::site_width) * $::site_width}]
    set most [expr {floor(($rest - $column(east) - $::min_macro_edge_gap) / $::site_width) * $::site_width}]
    set west_width [expr {min(max(round($west_width / $::site_width) * $::site_width, $least), $most)}]

    puts [format "cells %.0f um2: synthesized %.0f, scan %.0f (%.3f a flop), hold %.0f, clock tree %.0f, spares %.0f; taps %.0f; macros %.0f" \
              $cells [dict get $figures cell_area] [dict get $allowance scan] \
              [expr {[master_area $::scan_flop] - [master_area $::plain_flop]}] [dict get $allowance hold] \
              [dict get $allowance clock] [dict get $allowance spares] $tap_area $macros]
    puts [format "core %.3f x %.3f um (%d rows), aspect %.2f, utilization %.1f%% at the end" $core_width \
              $core_height $rows [expr {$core_width / $core_height}] \
              [expr {100 * ($cells + $tap_area + $macros) / ($core_width * $core_height)}]]
    puts [format "registers west %.0f%%, channel %.0f%%, east %.0f%%; region fill %.0f%%" [expr {100 * $share(west)}] \
              [expr {100 * $share(channel)}] [expr {100 * $share(east)}] [expr {100 * $fill}]]
    puts [format "west %.3f um, channel %.3f um, east %.3f um" $west_width $channel_width [expr {$rest - $west_width}]]
    foreach name $::memory_masters { puts [format "keep-out %s %.3f um" $name $keepout($name)] }

    # Rows beside a macro need the tap rule's length, so every gap between macros is at least that wide.
    set gaps [dict create west [expr {$west_width - $column(west)}] channel $channel_width \
                  east [expr {$rest - $west_width - $column(east)}]]
    dict for {name gap} $gaps {
        if {$gap < $::min_macro_edge_gap} {
            error [format "the %s gap is %.2f um, under %.1f um" $name $gap $::min_macro_edge_gap]
        }
    }
}

# Core of a netlist of the given cell and macro area at the target utilization: the height from the thumbnail
# stack, the width from the area, taps included. Returns the width, the height and the taps' area.
proc derive_core {cells macros} {
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Core height: the thumbnail stack, both flush with the core edges. The upper one keeps its M4 pins on
    # the M4 tracks, so the gap between the two is the least that does.
    set row [expr {round($::row_height * $dbu)}]
    set track [[[ord::get_db_tech] findLayer M4] getPitch]
    set stack 0
    foreach name $::stack_masters { incr stack [[$db findMaster $name] getHeight] }
    set upper [[$db findMaster [lindex $::stack_masters end]] getHeight]
    set rows [expr {($stack + $row - 1) / $row}]
    while {($rows * $row - $upper) % $track != 0} { incr rows }
    set core_height [microns [expr {$rows * $row}]]

    # Core width: area at the target utilization, taps included.
    set tap_area 0.0
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_width [expr {($cells + $tap_area + $macros) / ($::target_utilization * $core_height)}]
        set core_width [expr {ceil($core_width / $::site_width) * $::site_width}]
        set taps [expr {$rows * (ceil($core_width / $::tap_distance) + 2)}]
        set tap_area [expr {$taps * [master_area $::tap_master]}]
    }

    # Past the aspect limit the core grows taller, leaving a row of tap length between the two thumbnails.
    if {$core_width > $::max_aspect * $core_height} {
        set area [expr {($cells + $tap_area + $macros) / $::target_utilization}]
        set least [expr {max($stack + $::min_macro_edge_gap * $dbu, sqrt($area / $::max_aspect) * $dbu)}]
        set rows [expr {int(ceil($least / $row))}]
        while {($rows * $row - $upper) % $track != 0} { incr rows }
        set core_height [microns [expr {$rows * $row}]]
        set core_width [expr {ceil($area / $core_height / $::site_width) * $::site_width}]
    }

    list $core_width $core_height $tap_area
}

# OTHER LEVELS
# A level built from these scripts with settings of its own names them here; they are read last and replace
# what they set.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} { source $::env(FLOW_LEVEL_SETTINGS) }
