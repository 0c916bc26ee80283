# COEF3 CLOCK PINS BEHIND TWELVE DELAY CELLS
set macro ""
foreach inst [$block getInsts] {
  if {[string match "*u_coef3\[./\]*u_macro" [$inst getName]]} { set macro $inst }
}
set clock_pin [$macro findITerm A_CLK]
set net [$clock_pin getNet]
set box [$clock_pin getBBox]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 12} {incr index} {
  set cell [odb::dbInst_create $block $master case_delay_$index]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block case_delay_net_$index]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
[$macro findITerm A_BIST_CLK] connect $net
