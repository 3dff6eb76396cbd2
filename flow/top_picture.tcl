read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TRIAL_LEF)
read_def $::env(IN_DEF)

save_image -resolution 2.5 $::env(OUT_PNG)

# The west end: trunks, landings on the strap ends and the met3 pins leaving the block
save_image -resolution 0.14 -area {0 1220 140 1360} $::env(OUT_DETAIL_PNG)
