# Hand-off constraints of one mode

source flow/scripts/load.tcl
load_stage final
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)
file mkdir $folder

# read the level's constraints in the mode, with the tree as built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
load_constraints

# write them resolved, with every object named
write_sdc -no_timestamp $folder/${top}_$mode.sdc.part
file rename -force $folder/${top}_$mode.sdc.part $folder/${top}_$mode.sdc
puts "handoff: $folder/${top}_$mode.sdc written"
