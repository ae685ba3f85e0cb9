# Spare cells, read by flow/spares.tcl. The figures are derived in the specification
# (Floorplan, Spare cells); this file only lists them.

# Each cluster's cells, all RVT, in the order in which they take their sites
# (widest first, so that the small cells fill the gaps nearest the point).
# master count
set spare_mix {
  DFFHQNx1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R    1
  XOR2xp5_ASAP7_75t_R   1
  BUFx4_ASAP7_75t_R     1
  AND2x2_ASAP7_75t_R    2
  OR2x2_ASAP7_75t_R     1
  AOI22xp5_ASAP7_75t_R  1
  OAI22xp5_ASAP7_75t_R  1
  BUFx2_ASAP7_75t_R     2
  HB2xp67_ASAP7_75t_R   1
  NAND2xp5_ASAP7_75t_R  2
  NOR2xp33_ASAP7_75t_R  2
  INVx1_ASAP7_75t_R     3
}

# Short names for the cells' functions, used in instance names and the table
set spare_functions {
  DFFHQNx1_ASAP7_75t_R  dff
  AO22x1_ASAP7_75t_R    ao22
  XOR2xp5_ASAP7_75t_R   xor2
  BUFx4_ASAP7_75t_R     buf4
  AND2x2_ASAP7_75t_R    and2
  OR2x2_ASAP7_75t_R     or2
  AOI22xp5_ASAP7_75t_R  aoi22
  OAI22xp5_ASAP7_75t_R  oai22
  BUFx2_ASAP7_75t_R     buf2
  HB2xp67_ASAP7_75t_R   hold
  NAND2xp5_ASAP7_75t_R  nand2
  NOR2xp33_ASAP7_75t_R  nor2
  INVx1_ASAP7_75t_R     inv
}

# Tie cells of each cluster; the spares' inputs are shared among them in turn
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_ties_per_cluster 2

# Every standard cell must lie within this distance of a cluster's centre, um
set spare_reach_um 20.0

# Clusters: name, planned point in um from the die's lower left corner, reason. A
# cluster at a synchronizer names the cell that drives its reset in place of the point,
# with '-' for y, so that it follows the placement.
# Six columns of five over the standard-cell area (the channel between the bank
# columns, and five columns 27.5 um apart east of the banks; rows 23.11 um apart), five at
# the west bank column, and one each beside the core reset's synchronizer and the TAP.
set spare_clusters {
  c01  23.80  12.64 {grid, channel between the bank columns}
  c02  23.80  35.75 {grid, channel between the bank columns}
  c03  23.80  58.86 {grid, channel between the bank columns}
  c04  23.80  81.97 {grid, channel between the bank columns}
  c05  23.80 105.08 {grid, channel between the bank columns}
  c06  55.00  12.64 {grid}
  c07  55.00  35.75 {grid}
  c08  55.00  58.86 {grid}
  c09  55.00  81.97 {grid}
  c10  55.00 105.08 {grid}
  c11  82.50  12.64 {grid}
  c12  82.50  35.75 {grid}
  c13  82.50  58.86 {grid}
  c14  82.50  81.97 {grid}
  c15  82.50 105.08 {grid}
  c16 110.00  12.64 {grid}
  c17 110.00  35.75 {grid}
  c18 110.00  58.86 {grid}
  c19 110.00  81.97 {grid}
  c20 110.00 105.08 {grid}
  c21 137.50  12.64 {grid}
  c22 137.50  35.75 {grid}
  c23 137.50  58.86 {grid}
  c24 137.50  81.97 {grid}
  c25 137.50 105.08 {grid}
  c26 165.00  12.64 {grid, presenters and the east edge's link and irq logic}
  c27 165.00  35.75 {grid, presenters and the east edge's link and irq logic}
  c28 165.00  58.86 {grid, presenters and the east edge's link and irq logic}
  c29 165.00  81.97 {grid, presenters and the east edge's link and irq logic}
  c30 165.00 105.08 {grid, presenters and the east edge's link and irq logic}
  c31   8.40   4.86 {west edge port logic, below the west bank column}
  c32   8.40  33.24 {west edge port logic, AXI slave, in a gap of the west bank column}
  c33 u_config_reset.u_bypass - {configuration reset synchronizer and the west edge's AXI logic}
  c34   8.40  85.08 {west edge port logic, AXI slave, in a gap of the west bank column}
  c35   8.40 113.16 {west edge port logic, event port 1, above the west bank column}
  c36 u_core_reset.u_bypass - {core reset synchronizer}
  c37  26.40  25.10 {TAP and the BIST controller}
}
