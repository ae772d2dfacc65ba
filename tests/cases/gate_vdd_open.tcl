# ==============================================================================
# gate_vdd_open.tcl
# One standard cell with its VDD pin left open
# ==============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {![[$inst getMaster] isBlock] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        $pin disconnect
        puts "case: [$inst getName]/VDD disconnected"
        break
    }
}

write_db $::env(CASE_OUT)
