source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
save_image -width 800 $::env(PICTURE)
