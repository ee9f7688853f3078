# A fault for the placement gate, in a copy of the floorplan
read_db $::env(DESIGN_BUILD)/1_floorplan.odb

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VDD] ne "NULL"} {
        [$inst findITerm VDD] disconnect
        puts "supply pin [$inst getName]/VDD disconnected"
        break
    }
}

write_db $::env(DESIGN_BUILD)/1_floorplan.odb
write_def $::env(DESIGN_BUILD)/1_floorplan.def
