# Database to DEF

# Read the stage named by STAGE and write it beside itself
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
puts "def: wrote $::env(RESULTS_DIR)/$::env(STAGE).def"
