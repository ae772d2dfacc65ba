# ==============================================================================
# gate.tcl
# Constraint, macro and supply gate on the placed layout
# ==============================================================================

source [file dirname [info script]]/common.tcl

set gate_dir $::env(GATE_DIR)
file mkdir $gate_dir

read_libraries
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures {}

# A failed check prints its first items and fails the gate at the end
proc fail {check message {items {}}} {
    lappend ::failures $check
    puts "gate: FAIL $check: $message"
    foreach item [lrange $items 0 19] {
        puts "gate:     $item"
    }
    if {[llength $items] > 20} {
        puts "gate:     and [expr {[llength $items] - 20}] more"
    }
}

# Names that check_setup lists under its warnings
proc listed_items {text} {
    lmap line [split $text \n] {
        expr {[regexp {^  (\S.*)$} $line -> item] ? $item : [continue]}
    }
}

# ==============================================================================
# Constraints
# ==============================================================================

# The SDC reader only warns where a name matches nothing, so its output is
# kept and any warning or error in it fails the gate.
set libraries [concat $::tech(lib_slow) $::tech(lib_macros)]
foreach {mode sdc} $::env(GATE_MODES) {
    set text ""
    if {[catch {tee -variable text [list read_sdc -mode $mode $sdc]} message]} {
        fail sdc "$mode: $sdc stops at an error" [list $message]
    }
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
    if {[llength $warnings]} {
        fail sdc "$mode: $sdc does not read cleanly" $warnings
    }
    define_scene $mode -mode $mode -liberty $libraries
}

# ==============================================================================
# Endpoints
# ==============================================================================

# check_setup also lists endpoints that only a set_max_delay from an input
# without a delay reaches. Those count as timed when a path to them has a
# required time, and they are listed as notes.
foreach {mode sdc} $::env(GATE_MODES) {
    set_mode $mode

    tee -variable text -quiet {check_setup -verbose -no_clock}
    set unclocked [listed_items $text]
    if {[llength $unclocked]} {
        fail endpoints "$mode: [llength $unclocked] register clock pins without a clock" $unclocked
    }

    tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints}
    set listed [listed_items $text]
    set objects {}
    foreach name $listed {
        if {[string first / $name] >= 0} {
            lappend objects {*}[get_pins -quiet $name]
        } else {
            lappend objects {*}[get_ports -quiet $name]
        }
    }
    set timed {}
    if {[llength $objects]} {
        foreach path [find_timing_paths -path_delay max -to $objects -group_path_count [llength $objects] \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            dict set timed [get_full_name [get_property $path endpoint]] 1
        }
    }
    set untimed [lmap name $listed { expr {[dict exists $timed $name] ? [continue] : $name} }]
    if {[llength $untimed]} {
        fail endpoints "$mode: [llength $untimed] unconstrained endpoints" $untimed
    }
    foreach name [dict keys $timed] {
        puts "gate: note $mode: $name is timed by a path delay alone"
    }
}

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set grid_x [expr {round($::settings(macro_grid_x) * $dbu)}]
set grid_y [expr {round($::settings(macro_grid_y) * $dbu)}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

set faults {}
if {![llength $macros]} {
    lappend faults "the layout holds no macro"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid_x || [$box yMin] % $grid_y} {
        lappend faults [format "%s at (%.3f, %.3f) um is off the %s x %s um grid" $name \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            $::settings(macro_grid_x) $::settings(macro_grid_y)]
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $faults]} {
    fail macros "the macros are placed illegally" $faults
}
puts "gate: [llength $macros] macros checked"

if {[catch {check_placement -verbose -report_file_name $gate_dir/placement.rpt} message]} {
    fail placement "the placement is illegal, see $gate_dir/placement.rpt" [list $message]
}

# ==============================================================================
# Supplies
# ==============================================================================

array set supply_net $::settings(supplies)
set faults {}
set count 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![info exists supply_net($type)]} {
            continue
        }
        incr count
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getName] ne $supply_net($type)} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
if {[llength $faults]} {
    fail supplies "supply pins are off their nets" $faults
}
puts "gate: $count supply pins checked"

foreach net [dict values $::settings(supplies)] {
    if {[catch {check_power_grid -net $net -error_file $gate_dir/grid_$net.rpt} message]} {
        fail supplies "the $net grid is not connected, see $gate_dir/grid_$net.rpt" [list $message]
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $failures]} {
    puts "gate: FAIL ([join [lsort -unique $failures] {, }])"
    exit 1
}
puts "gate: PASS"
