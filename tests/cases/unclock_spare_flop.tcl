set source_db $::env(DAMAGE_DB)
set damaged_db $::env(DAMAGE_OUT)
set cluster [expr {[info exists ::env(DAMAGE_CLUSTER)] ? $::env(DAMAGE_CLUSTER) : "spare_c052"}]

read_db $source_db
set block [ord::get_db_block]
set flop [$block findInst ${cluster}_flop]
if {$flop eq "NULL"} {
    error "$source_db has no ${cluster}_flop"
}

# clock pin back on the cluster's first tie net, as release 1.3 leaves it
set tie_net [$block findNet ${cluster}_tie0_net]
if {$tie_net eq "NULL"} {
    error "$source_db has no ${cluster}_tie0_net"
}
$flop setDoNotTouch 0
$tie_net setDoNotTouch 0
set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $tie_net
write_db $damaged_db
puts "${cluster}_flop clock tied, written to $damaged_db"
