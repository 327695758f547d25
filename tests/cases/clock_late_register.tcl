set block [ord::get_db_block]
set register [$block findInst {idle$_DFF_P_}]
if {$register eq "NULL"} { error "no register idle" }
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master "late_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_net_$index"]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
