# Metal-only ECO, last step: the spliced layout as the flow's filled database

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_FINAL_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
