# ============================================================================
# 10_scrub_hold.tcl
# Netlist edits of the functional ECO
# ============================================================================

# Written by scripts/eco_netlist.py; do not edit.
#   endpoints changed   6
#   registers added     3  (req_hold\[0\]$_SDFF_PP0_, req_hold\[1\]$_SDFF_PP0_, req_hold\[2\]$_SDFF_PP0_)
#   registers removed   1  (req_hold$_SDFF_PP0_)
#   ports added         3  (req_hold[0], req_hold[1], req_hold[2])
#   ports removed       1  (req_hold)
#   loads moved         0
#   gates added         4

# removed registers
eco_remove_register {req_hold$_SDFF_PP0_}
# added registers
eco_add_register {req_hold\[0\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_R {req_hold$_SDFF_PP0_}
eco_add_net  eco_net_1
eco_connect  {req_hold\[0\]$_SDFF_PP0_} QN eco_net_1
eco_add_register {req_hold\[1\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_R {req_hold$_SDFF_PP0_}
eco_add_net  eco_net_2
eco_connect  {req_hold\[1\]$_SDFF_PP0_} QN eco_net_2
eco_add_register {req_hold\[2\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_R {req_hold$_SDFF_PP0_}
eco_add_net  eco_net_3
eco_connect  {req_hold\[2\]$_SDFF_PP0_} QN eco_net_3
# ports
eco_remove_port {req_hold}
eco_add_port {req_hold[0]} output
eco_add_port {req_hold[1]} output
eco_add_port {req_hold[2]} output
# loads of removed registers moved to added ones
# cones
eco_add_net  eco_net_4
eco_add_inst eco_cell_1 INVx1_ASAP7_75t_R
eco_connect  eco_cell_1 A {eco_net_1}
eco_connect  eco_cell_1 Y eco_net_4
eco_drive_port {req_hold[0]} {eco_net_4}
eco_add_net  eco_net_5
eco_add_inst eco_cell_2 INVx1_ASAP7_75t_R
eco_connect  eco_cell_2 A {eco_net_2}
eco_connect  eco_cell_2 Y eco_net_5
eco_drive_port {req_hold[1]} {eco_net_5}
eco_add_net  eco_net_6
eco_add_inst eco_cell_3 INVx1_ASAP7_75t_R
eco_connect  eco_cell_3 A {eco_net_3}
eco_connect  eco_cell_3 Y eco_net_6
eco_drive_port {req_hold[2]} {eco_net_6}
eco_connect  {req_hold\[0\]$_SDFF_PP0_} D {_18302_}
eco_connect  {req_hold\[1\]$_SDFF_PP0_} D {_18320_}
eco_add_net  eco_net_7
eco_add_inst eco_cell_4 AND3x1_ASAP7_75t_R
eco_connect  eco_cell_4 A {_05556_}
eco_connect  eco_cell_4 B {net993}
eco_connect  eco_cell_4 C {_05546_}
eco_connect  eco_cell_4 Y eco_net_7
eco_connect  {req_hold\[2\]$_SDFF_PP0_} D {eco_net_7}
# dead logic
eco_sweep
