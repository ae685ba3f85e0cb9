# Finish

set finish_threads 8

# Every row is filled, with plain fill of each threshold flavor, since a gap
# takes the implant of its neighbours. Decap cells next to routed wires can
# break spacing.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Cells that carry no logic and stay out of the netlist
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_R]
