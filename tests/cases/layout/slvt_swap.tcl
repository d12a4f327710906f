# =============================================================================
# slvt_swap.tcl
# Database with buffers, inverters and AO21 cells swapped to SLVT
# =============================================================================
# LAYOUT_DB=good.odb DAMAGED_DB=bad.odb \
#     openroad -no_init -no_splash -threads 4 -exit tests/cases/layout/slvt_swap.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV|AO21x)\S*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "damage: $swapped cells swapped to SLVT"

write_db $::env(DAMAGED_DB)
