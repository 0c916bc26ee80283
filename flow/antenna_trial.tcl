# TRIAL, not a stage of the flow: diodes beside the gates that make antenna-strict fail.
# The strict antenna check on the GDS of commit 3d63a15 found seven gate polygons over the ratio of
# 200 at three cells, each on a net that reaches a diode only through Metal4 or above
# (runs/signoff-seventh.rst). This script loads that final database from BUILD_DIR (a folder of
# its own), puts one sg13g2_antennanp beside each of those cells on every input net but the clock,
# legalizes and routes only them, and writes 6_final.* there again, so that flow/gds.py and
# make antenna-strict GDS=... judge the result. Record: runs/antenna-trial.rst.
set ::three_corners 1
source flow/load.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
load_stage 6_final
routing_layers
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
remove_fillers
eco_start
set count 0
foreach name {leaf_clock_gate_140_copy_4 wire10115 {u_core.u_tab_b0.read_data\[20\]$_DFFE_PP_}} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "antenna trial: no cell $name" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$net getSigType] eq "CLOCK"} continue
    incr count
    set cell [odb::dbInst_create $block $diode antenna_trial_$count]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    puts "Antenna trial: antenna_trial_$count on [$net getName] at $name/[[$iterm getMTerm] getName]"
  }
}
eco_place_route 6_final
final_views 6_final
