# TOP DATABASE OF THE ECO REVISION
# The base top's final layout, read again from its DEF with the ECO bank's
# abstract in all four places and the merger's as in the base. Nothing of
# the top itself changes; its [frozen] check compares this database with the
# base top's.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_TOP_DEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "hazard_bank"} {
    puts "[$inst getName]: hazard_bank from [lindex $::env(ADDITIONAL_LEFS) 0]"
  }
}
write_db $::env(BUILD_DIR)/9_final.odb
