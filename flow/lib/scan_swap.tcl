# ==============================================================================
# scan_swap.tcl
# Plain flip-flops to their scan twins
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Reset synchronizers
# ------------------------------------------------------------------------------

# Both stages of every reset synchronizer stay plain flip-flops. The first
# stage samples a reset port, the second samples the first.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set first_stages {}
foreach inst $flops {
    lassign [driver_of [[$inst findITerm D] getNet] 3] kind name
    if {$kind eq "port" && [string match rst_* $name]} {
        dict set first_stages [$inst getName] 1
    }
}
set kept $first_stages
foreach inst $flops {
    lassign [driver_of [[$inst findITerm D] getNet] 3] kind name
    if {$kind eq "inst" && [dict exists $first_stages $name]} {
        dict set kept [$inst getName] 1
    }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $kept $name]} {
        continue
    }
    regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$master eq "NULL"} {
        error "scan swap: no scan twin for [[$inst getMaster] getName]"
    }
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $term] connect $net
        }
    }
    [$twin findITerm SE] connect $enable_net

    # Each flop scans itself until the chains are stitched after placement
    [$twin findITerm SI] connect [dict get $nets QN]
    incr swapped
}

puts "scan swap: $swapped flops swapped, [dict size $kept] synchronizer flops kept plain"
