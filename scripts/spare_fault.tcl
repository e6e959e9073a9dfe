# A bad input for the spare check: the output of the first group's NAND
# drives an inverter input of that group in place of its tie net.
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

set nand [$block findInst spare_g000_nand2_0]
set inverter [$block findInst spare_g000_inv_0]
if {$nand eq "NULL" || $inverter eq "NULL"} {
  error "no spare_g000_nand2_0 and spare_g000_inv_0 in $::env(CHECK_DATABASE)"
}
set tie_net [[$inverter findITerm A] getNet]
foreach object [list $nand $inverter $tie_net] {
  $object setDoNotTouch 0
}
set net [odb::dbNet_create $block spare_g000_fault_0]
[$nand findITerm Y] connect $net
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
foreach object [list $nand $inverter $tie_net $net] {
  $object setDoNotTouch 1
}
write_db $::env(CHECK_OUTPUT)
