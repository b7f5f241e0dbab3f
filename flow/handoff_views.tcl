# Timing model and abstract of one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

# Read one corner only. With several loaded, every model gets the slow corner's clock to
# output delay, which hides hold misses at the chip top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Leave the input drive out of the model. The timing model would count the driving cell of
# the clock port into every arc, and the chip top adds its own drivers.
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {
    puts "Left out of the timing model: set_driving_cell [lrange $args 0 3]"
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Count the model from the clock pins, since the top supplies its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tern_dss_$corner -cell_name tern_dss $out/tern_dss_$corner.lib
puts "Wrote $out/tern_dss_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/tern_dss.lef
    puts "Wrote $out/tern_dss.lef"
}
