# MD5 of the netlist and the DEF that a stage's database writes.
set stage $::env(DIGEST_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
set prefix $::env(BUILD_DIR)/digest_$stage
write_verilog $prefix.v
write_def $prefix.def
puts [format "DIGEST %-11s netlist %s def %s" $stage [lindex [exec md5sum $prefix.v] 0] [lindex [exec md5sum $prefix.def] 0]]
file delete $prefix.v $prefix.def
