source flow/settings.tcl

read_db $build_dir/place/4_place.odb
set block [ord::get_db_block]

# fill and decap cells hold no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/equiv/4_place.v

# scan_out is tied low in the RTL and carries the chains once they are stitched, so the copy
# for the equivalence check leaves these ports out and keeps their drivers as loose logic
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical_cells $build_dir/equiv/4_place_without_scan_out.v
