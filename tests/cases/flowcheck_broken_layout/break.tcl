# copy of a saved database with one fault of each kind that the layout checks look for

read_db $::env(BREAK_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the first logic cell, moved by a third of a site onto its neighbour
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$master getWidth] / 3}] $y
    puts "break: cell [$inst getName] moved off its site"
    break
}

# the second macro, moved onto the first
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {$x + 2 * $dbu}] $y
puts "break: macro [[lindex $macros 1] getName] moved onto [[lindex $macros 0] getName]"

# a supply pin left open
foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL" || [[$inst getMaster] isBlock]} continue
    $iterm disconnect
    puts "break: VDD of [$inst getName] disconnected"
    break
}

# the wire of a routed signal net removed
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    odb::dbWire_destroy [$net getWire]
    puts "break: wire of [$net getName] removed"
    break
}

write_db $::env(BREAK_TO)
