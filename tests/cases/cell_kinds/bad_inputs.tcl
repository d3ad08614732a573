# Cell kinds on spoiled inputs

set script [file normalize [file join [file dirname [info script]] ../../../scripts/cell_kinds.tcl]]
set spoiled $::env(SPOILED)
set missed 0

proc expect_failure {name database} {
    global script
    puts "cell kinds bad case $name: running on $database"
    set status [catch {exec env LEVEL=gve_slice ODB=$database openroad -exit -no_init $script 2>@1} output]
    set failure [lsearch -inline -regexp [split $output \n] {^cell_kinds: FAIL}]
    if {$status && $failure ne ""} {
        puts "cell kinds bad case $name: failed as expected ($failure)"
    } else {
        puts "cell kinds bad case $name: NOT FAILED"
        incr ::missed
    }
}

# Add a buffer under an unknown name
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master spare_buffer7]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
file mkdir [file dirname $spoiled]
write_db $spoiled
puts "cell kinds bad case: wrote $spoiled with [$buffer getName] added"

expect_failure unknown_prefix $spoiled
expect_failure missing_database [file rootname $spoiled]_missing.odb

if {$missed} {
    puts "cell kinds bad cases: $missed not failed"
    exit 1
}
puts "cell kinds bad cases: every case failed as expected"
