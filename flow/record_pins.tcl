source flow/settings.tcl
source flow/common.tcl

# Writes the pin places of a placed DEF as the frozen table that the pin stage reads. Run only to move the
# contract with the top level on purpose.
read_physical_libraries
read_def $::env(RECORD_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

set lines {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { error "[$bterm getName] has [llength $pins] pins" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        error "[$bterm getName] is not on the die edge"
    }
    lappend lines [format "    %-26s %-5s %s %9.3f %9.3f" [$bterm getName] $side $layer \
                       [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

set file [open $::env(RECORD_TABLE) w]
puts $file "# Written by make record-pins from the pin stage of run R2 at RTL freeze: port, side, layer and the pin's"
puts $file "# centre in um. The pin stage places every port here and nowhere else."
puts $file "set pin_places {"
puts $file [join $lines \n]
puts $file "}"
close $file
puts "[llength $lines] pin places written to $::env(RECORD_TABLE)"
