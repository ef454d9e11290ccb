# DEF OF ONE STEP
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
write_def $::env(RESULTS_DIR)/$::env(STEP).def
