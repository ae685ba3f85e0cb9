# Functional ECO

# Hold slack kept at every changed register input at the fast corner, ps: the
# release's own worst hold on extracted wires, so the change costs no margin
set eco_hold_margin 11

# Delay cell ahead of such an input, and the most rounds of one cell each;
# the kit's hold buffers are in the list of cells not used
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_rounds 4
