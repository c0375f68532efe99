read_db $odb
set block [ord::get_db_block]

set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[incr index] % 2} { odb::dbInst_destroy $inst }
}

write_db $out
puts END
