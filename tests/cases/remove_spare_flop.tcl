set source_db $::env(DAMAGE_DB)
set damaged_db $::env(DAMAGE_OUT)
set cluster [expr {[info exists ::env(DAMAGE_CLUSTER)] ? $::env(DAMAGE_CLUSTER) : "spare_c052"}]

read_db $source_db
set flop [[ord::get_db_block] findInst ${cluster}_flop]
if {$flop eq "NULL"} {
    error "$source_db has no ${cluster}_flop to remove"
}

# the spare and its tie nets are marked to be kept, which the database holds against removal too
$flop setDoNotTouch 0
foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $flop
write_db $damaged_db
puts "${cluster}_flop removed, written to $damaged_db"
