# ==============================================================================
# setup.tcl
# Run-time ASAP7 view derived from the installed kit
# ==============================================================================

# The view only bars cells and adds layer values. Every file that it writes
# lies under the output folder, and the kit itself is never changed.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/tech/setup.tcl OUTPUT_FOLDER"
    exit 2
}
set out [file normalize [lindex $argv 0]]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/lib

# ------------------------------------------------------------------------------
# Cells barred from every step
# ------------------------------------------------------------------------------

# Fractional drives congest the pin layers, and the flip-flops below have no
# scan twin, so none of them may enter the netlist.
set barred {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7*
    DLLx*_ASAP7*
    ICGx*DC_ASAP7*
}

# ------------------------------------------------------------------------------
# Liberty copies
# ------------------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

proc bar_cells {text patterns} {
    set result ""
    set start 0
    set count 0
    foreach match [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text] {
        lappend spans $match
    }
    foreach {whole name} $spans {
        set cell [string range $text {*}$name]
        set head_end [lindex $whole 1]
        append result [string range $text $start $head_end]
        set start [expr {$head_end + 1}]
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                append result "\n    dont_use : true ;"
                incr count
                break
            }
        }
    }
    append result [string range $text $start end]
    return [list $result $count]
}

# Issue dates as the platform names them (SIMPLE FF has a later file too)
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corners {SS FF TT}
set vts {L R SL}
set barred_total 0
foreach corner $corners {
    foreach vt $vts {
        foreach {group issue} $groups {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${issue}.lib*]
            if {[llength $found] != 1} {
                puts stderr "setup: no single Liberty file for $group $vt $corner"
                exit 1
            }
            set source [lindex $found 0]
            lassign [bar_cells [read_text $source] $barred] text count
            incr barred_total $count
            set target $out/lib/asap7_${group}_${vt}VT_${corner}.lib.gz
            set channel [open $target.part wb]
            puts -nonewline $channel [zlib gzip [encoding convertto utf-8 $text]]
            close $channel
            file rename -force $target.part $target
            lappend libs($corner) $target
        }
    }
}
if {$barred_total == 0} {
    puts stderr "setup: no cell was barred, so the Liberty format has changed"
    exit 1
}

# ------------------------------------------------------------------------------
# Platform variables for the flow
# ------------------------------------------------------------------------------

set macros {fakeram_256x128 fakeram7_64x256}
set macro_lefs [lmap macro $macros { string cat $platform/lef/$macro.lef }]
set macro_libs [lmap macro $macros { string cat $platform/lib/NLDM/$macro.lib }]
set cell_lefs [lmap vt $vts { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# Clock nets stay on buffers and inverters of drive 2 and up, all LVT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_inverters {INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L INVx13_ASAP7_75t_L}

set fillers {}
foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_R
}

set channel [open $out/platform.tcl.part w]
puts $channel "# Written by flow/tech/setup.tcl from $platform"
puts $channel [list set ::tech(platform) $platform]
puts $channel [list set ::tech(lef_tech) $platform/lef/asap7_tech_1x_201209.lef]
puts $channel [list set ::tech(lef_cells) $cell_lefs]
puts $channel [list set ::tech(lef_macros) $macro_lefs]
puts $channel [list set ::tech(lib_slow) $libs(SS)]
puts $channel [list set ::tech(lib_fast) $libs(FF)]
puts $channel [list set ::tech(lib_typical) $libs(TT)]
puts $channel [list set ::tech(lib_macros) $macro_libs]
puts $channel [list set ::tech(macros) $macros]
puts $channel [list set ::tech(barred) [string trim [regsub -all {\s+} $barred " "]]]
puts $channel [list set ::tech(clock_buffers) $clock_buffers]
puts $channel [list set ::tech(clock_inverters) $clock_inverters]
puts $channel [list set ::tech(tap_cell) TAPCELL_ASAP7_75t_R]
puts $channel [list set ::tech(fill_cells) $fillers]
puts $channel [list set ::tech(site) asap7sc7p5t]
puts $channel [list set ::tech(tracks) $platform/openRoad/make_tracks.tcl]
puts $channel [list set ::tech(rc) $out/layer_rc.tcl]
puts $channel [list set ::tech(rcx_rules) $platform/rcx_patterns.rules]
close $channel

# ------------------------------------------------------------------------------
# Layer values
# ------------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the drop analysis, so
# they get the values of the extraction rules.
set channel [open $platform/setRC.tcl r]
set rc [read $channel]
close $channel
set channel [open $out/layer_rc.tcl.part w]
puts -nonewline $channel $rc
puts $channel "set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01"
puts $channel "set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01"
close $channel

file rename -force $out/layer_rc.tcl.part $out/layer_rc.tcl
file rename -force $out/platform.tcl.part $out/platform.tcl
puts "setup: [llength $libs(SS)] Liberty files a corner, $barred_total cells barred"
