source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# spare clusters and decap, in highlight colours of their own
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS)} {
    select -type Inst -name spare_c* -highlight 0
    select -type Inst -name decap_* -highlight 1
}
save_image -width 800 $::env(PICTURE)
