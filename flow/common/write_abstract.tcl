# Abstract of a routed block

read_db $::env(RESULTS_DIR)/6_final.odb

# Write the abstract with every used layer blocked over the die
file mkdir [file dirname $::env(VIEW_OUTPUT)]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
puts "write_abstract.tcl: $::env(VIEW_OUTPUT)"
