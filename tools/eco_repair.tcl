# Timing repair of the ECO patch

# Repair setup without the last gasp, which would touch the clock tree, without cell moves, and
# hold only at ends that miss, which the start has none of
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_gate_cloning -skip_cell_moves -copy_registers off
repair_timing -hold -hold_margin 5 -hold_missed_only -copy_registers off
