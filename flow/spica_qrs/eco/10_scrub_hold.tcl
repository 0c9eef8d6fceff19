# ============================================================================
# 10_scrub_hold.tcl
# Netlist edits of the functional ECO
# ============================================================================

# Written by scripts/eco_netlist.py; do not edit.
#   endpoints changed   12
#   registers added     12  (u_alloc.hold_class_q\[0\]$_DFF_P_, u_alloc.hold_class_q\[10\]$_DFF_P_, u_alloc.hold_class_q\[11\]$_DFF_P_, u_alloc.hold_class_q\[1\]$_DFF_P_, u_alloc.hold_class_q\[2\]$_DFF_P_, u_alloc.hold_class_q\[3\]$_DFF_P_, u_alloc.hold_class_q\[4\]$_DFF_P_, u_alloc.hold_class_q\[5\]$_DFF_P_, u_alloc.hold_class_q\[6\]$_DFF_P_, u_alloc.hold_class_q\[7\]$_DFF_P_, u_alloc.hold_class_q\[8\]$_DFF_P_, u_alloc.hold_class_q\[9\]$_DFF_P_)
#   registers removed   4  (u_alloc.hold_q\[0\]$_DFF_P_, u_alloc.hold_q\[1\]$_DFF_P_, u_alloc.hold_q\[2\]$_DFF_P_, u_alloc.hold_q\[3\]$_DFF_P_)
#   ports added         0  ()
#   ports removed       0  ()
#   loads moved         103
#   gates added         12

# removed registers
eco_remove_register {u_alloc.hold_q\[0\]$_DFF_P_}
eco_remove_register {u_alloc.hold_q\[1\]$_DFF_P_}
eco_remove_register {u_alloc.hold_q\[2\]$_DFF_P_}
eco_remove_register {u_alloc.hold_q\[3\]$_DFF_P_}
# added registers
eco_add_register {u_alloc.hold_class_q\[0\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[0\]$_DFF_P_}
eco_add_net  eco_net_1
eco_connect  {u_alloc.hold_class_q\[0\]$_DFF_P_} QN eco_net_1
eco_add_register {u_alloc.hold_class_q\[10\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[3\]$_DFF_P_}
eco_add_net  eco_net_2
eco_connect  {u_alloc.hold_class_q\[10\]$_DFF_P_} QN eco_net_2
eco_add_register {u_alloc.hold_class_q\[11\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[3\]$_DFF_P_}
eco_add_net  eco_net_3
eco_connect  {u_alloc.hold_class_q\[11\]$_DFF_P_} QN eco_net_3
eco_add_register {u_alloc.hold_class_q\[1\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[0\]$_DFF_P_}
eco_add_net  eco_net_4
eco_connect  {u_alloc.hold_class_q\[1\]$_DFF_P_} QN eco_net_4
eco_add_register {u_alloc.hold_class_q\[2\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[0\]$_DFF_P_}
eco_add_net  eco_net_5
eco_connect  {u_alloc.hold_class_q\[2\]$_DFF_P_} QN eco_net_5
eco_add_register {u_alloc.hold_class_q\[3\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[1\]$_DFF_P_}
eco_add_net  eco_net_6
eco_connect  {u_alloc.hold_class_q\[3\]$_DFF_P_} QN eco_net_6
eco_add_register {u_alloc.hold_class_q\[4\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[1\]$_DFF_P_}
eco_add_net  eco_net_7
eco_connect  {u_alloc.hold_class_q\[4\]$_DFF_P_} QN eco_net_7
eco_add_register {u_alloc.hold_class_q\[5\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[1\]$_DFF_P_}
eco_add_net  eco_net_8
eco_connect  {u_alloc.hold_class_q\[5\]$_DFF_P_} QN eco_net_8
eco_add_register {u_alloc.hold_class_q\[6\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[2\]$_DFF_P_}
eco_add_net  eco_net_9
eco_connect  {u_alloc.hold_class_q\[6\]$_DFF_P_} QN eco_net_9
eco_add_register {u_alloc.hold_class_q\[7\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[2\]$_DFF_P_}
eco_add_net  eco_net_10
eco_connect  {u_alloc.hold_class_q\[7\]$_DFF_P_} QN eco_net_10
eco_add_register {u_alloc.hold_class_q\[8\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[2\]$_DFF_P_}
eco_add_net  eco_net_11
eco_connect  {u_alloc.hold_class_q\[8\]$_DFF_P_} QN eco_net_11
eco_add_register {u_alloc.hold_class_q\[9\]$_DFF_P_} SDFHx4_ASAP7_75t_L {u_alloc.hold_q\[3\]$_DFF_P_}
eco_add_net  eco_net_12
eco_connect  {u_alloc.hold_class_q\[9\]$_DFF_P_} QN eco_net_12
# ports
# loads of removed registers moved to added ones
eco_add_net  eco_net_13
eco_add_inst eco_cell_1 INVx3_ASAP7_75t_L
eco_connect  eco_cell_1 A {eco_net_5}
eco_connect  eco_cell_1 Y eco_net_13
eco_connect  {_13466_} B {eco_net_13}
eco_add_net  eco_net_14
eco_add_inst eco_cell_2 INVx3_ASAP7_75t_L
eco_connect  eco_cell_2 A {eco_net_4}
eco_connect  eco_cell_2 Y eco_net_14
eco_connect  {_13498_} C {eco_net_14}
eco_connect  {_13502_} C {eco_net_14}
eco_connect  {_13576_} C {eco_net_13}
eco_connect  {_13673_} B1 {eco_net_13}
eco_connect  {_13689_} B2 {eco_net_14}
eco_connect  {_13699_} B {eco_net_13}
eco_connect  {_13844_} B {eco_net_14}
eco_connect  {_13914_} A {eco_net_14}
eco_add_net  eco_net_15
eco_add_inst eco_cell_3 INVx3_ASAP7_75t_L
eco_connect  eco_cell_3 A {eco_net_1}
eco_connect  eco_cell_3 Y eco_net_15
eco_connect  {_13938_} B {eco_net_15}
eco_connect  {_13979_} C {eco_net_15}
eco_connect  {remap8090} C {eco_net_13}
eco_connect  {remap8144} A2 {eco_net_13}
eco_connect  {remap9265} B {eco_net_13}
eco_connect  {remap9280} A1 {eco_net_14}
eco_connect  {_13533_} A {eco_net_15}
eco_connect  {_13557_} A {eco_net_15}
eco_connect  {_13574_} A {eco_net_13}
eco_connect  {_13647_} B2 {eco_net_15}
eco_connect  {_13682_} A1 {eco_net_15}
eco_connect  {remap8088} C {eco_net_13}
eco_connect  {remap8089} A {eco_net_13}
eco_add_net  eco_net_16
eco_add_inst eco_cell_4 INVx3_ASAP7_75t_L
eco_connect  eco_cell_4 A {eco_net_8}
eco_connect  eco_cell_4 Y eco_net_16
eco_connect  {_13475_} C {eco_net_16}
eco_add_net  eco_net_17
eco_add_inst eco_cell_5 INVx3_ASAP7_75t_L
eco_connect  eco_cell_5 A {eco_net_6}
eco_connect  eco_cell_5 Y eco_net_17
eco_connect  {remap8106} C {eco_net_17}
eco_add_net  eco_net_18
eco_add_inst eco_cell_6 INVx3_ASAP7_75t_L
eco_connect  eco_cell_6 A {eco_net_7}
eco_connect  eco_cell_6 Y eco_net_18
eco_connect  {_13689_} A2 {eco_net_18}
eco_connect  {_14094_} B1 {eco_net_16}
eco_connect  {_13786_} D {eco_net_16}
eco_connect  {_13862_} B {eco_net_18}
eco_connect  {_13885_} B {eco_net_16}
eco_connect  {_13921_} B {eco_net_18}
eco_connect  {_13935_} C {eco_net_17}
eco_connect  {_13973_} D {eco_net_17}
eco_connect  {_16093_} A1 {eco_net_18}
eco_connect  {_16093_} B1 {eco_net_16}
eco_connect  {_16094_} A1 {eco_net_17}
eco_connect  {_16094_} B1 {eco_net_17}
eco_connect  {_13492_} C {eco_net_18}
eco_connect  {_13499_} B {eco_net_18}
eco_connect  {_13522_} A {eco_net_17}
eco_connect  {_13577_} A {eco_net_16}
eco_connect  {_13599_} B {eco_net_16}
eco_connect  {_13622_} C {eco_net_16}
eco_connect  {_13647_} A2 {eco_net_17}
eco_connect  {_13673_} A1 {eco_net_16}
eco_connect  {_13682_} B2 {eco_net_17}
eco_connect  {_13682_} B3 {eco_net_17}
eco_connect  {_13697_} A {eco_net_16}
eco_connect  {remap8097} C {eco_net_16}
eco_connect  {remap8115} C {eco_net_16}
eco_connect  {remap9280} B1 {eco_net_18}
eco_add_net  eco_net_19
eco_add_inst eco_cell_7 INVx3_ASAP7_75t_L
eco_connect  eco_cell_7 A {eco_net_11}
eco_connect  eco_cell_7 Y eco_net_19
eco_connect  {_13593_} A {eco_net_19}
eco_connect  {_13640_} C {eco_net_19}
eco_connect  {remap8100} C {eco_net_19}
eco_connect  {remap9269} C {eco_net_19}
eco_add_net  eco_net_20
eco_add_inst eco_cell_8 INVx3_ASAP7_75t_L
eco_connect  eco_cell_8 A {eco_net_10}
eco_connect  eco_cell_8 Y eco_net_20
eco_connect  {remap9276} A {eco_net_20}
eco_add_net  eco_net_21
eco_add_inst eco_cell_9 INVx3_ASAP7_75t_L
eco_connect  eco_cell_9 A {eco_net_9}
eco_connect  eco_cell_9 Y eco_net_21
eco_connect  {remap9282} A2 {eco_net_21}
eco_connect  {_13949_} C {eco_net_21}
eco_connect  {_13964_} A1 {eco_net_20}
eco_connect  {_13964_} B1 {eco_net_19}
eco_connect  {_13965_} A1 {eco_net_21}
eco_connect  {_13965_} B1 {eco_net_20}
eco_connect  {_13966_} C {eco_net_21}
eco_connect  {remap8169} C {eco_net_20}
eco_connect  {remap8171} B {eco_net_20}
eco_connect  {_13490_} B {eco_net_20}
eco_connect  {_13531_} C {eco_net_21}
eco_connect  {_13544_} B {eco_net_21}
eco_connect  {_13569_} B {eco_net_19}
eco_connect  {_13619_} B {eco_net_19}
eco_connect  {_13665_} B2 {eco_net_20}
eco_connect  {_13672_} B1 {eco_net_19}
eco_connect  {_13688_} A1 {eco_net_20}
eco_connect  {remap8098} B2 {eco_net_21}
eco_connect  {remap8099} B {eco_net_19}
eco_connect  {remap8144} B1 {eco_net_19}
eco_connect  {remap8184} B {eco_net_19}
eco_connect  {remap9291} D {eco_net_19}
eco_add_net  eco_net_22
eco_add_inst eco_cell_10 INVx3_ASAP7_75t_L
eco_connect  eco_cell_10 A {eco_net_3}
eco_connect  eco_cell_10 Y eco_net_22
eco_connect  {_14094_} A1 {eco_net_22}
eco_add_net  eco_net_23
eco_add_inst eco_cell_11 INVx3_ASAP7_75t_L
eco_connect  eco_cell_11 A {eco_net_12}
eco_connect  eco_cell_11 Y eco_net_23
eco_connect  {remap8098} A2 {eco_net_23}
eco_add_net  eco_net_24
eco_add_inst eco_cell_12 INVx3_ASAP7_75t_L
eco_connect  eco_cell_12 A {eco_net_2}
eco_connect  eco_cell_12 Y eco_net_24
eco_connect  {_13804_} C {eco_net_24}
eco_connect  {_13877_} D {eco_net_22}
eco_connect  {_13924_} C {eco_net_24}
eco_connect  {_13946_} B {eco_net_23}
eco_connect  {_13970_} B {eco_net_23}
eco_connect  {_14768_} A1 {eco_net_24}
eco_connect  {_14768_} B1 {eco_net_22}
eco_connect  {_14769_} A1 {eco_net_23}
eco_connect  {_14769_} B1 {eco_net_24}
eco_connect  {_13472_} B {eco_net_22}
eco_connect  {_13513_} C {eco_net_24}
eco_connect  {_13523_} A {eco_net_23}
eco_connect  {_13564_} C {eco_net_22}
eco_connect  {_13603_} B {eco_net_22}
eco_connect  {_13607_} B {eco_net_22}
eco_connect  {_13639_} B {eco_net_22}
eco_connect  {_13672_} A2 {eco_net_22}
eco_connect  {_13688_} B1 {eco_net_24}
eco_connect  {_13893_} B {eco_net_22}
eco_connect  {remap8111} C {eco_net_22}
eco_connect  {remap9279} B {eco_net_23}
eco_connect  {_13505_} B {eco_net_24}
eco_connect  {_13665_} A2 {eco_net_24}
eco_connect  {remap9282} B1 {eco_net_23}
# cones
eco_add_net  eco_net_25
eco_connect  {u_chan0} req_hold[0] eco_net_25
eco_connect  {u_alloc.hold_class_q\[0\]$_DFF_P_} D {eco_net_25}
eco_add_net  eco_net_26
eco_connect  {u_chan3} req_hold[1] eco_net_26
eco_connect  {u_alloc.hold_class_q\[10\]$_DFF_P_} D {eco_net_26}
eco_add_net  eco_net_27
eco_connect  {u_chan3} req_hold[2] eco_net_27
eco_connect  {u_alloc.hold_class_q\[11\]$_DFF_P_} D {eco_net_27}
eco_add_net  eco_net_28
eco_connect  {u_chan0} req_hold[1] eco_net_28
eco_connect  {u_alloc.hold_class_q\[1\]$_DFF_P_} D {eco_net_28}
eco_add_net  eco_net_29
eco_connect  {u_chan0} req_hold[2] eco_net_29
eco_connect  {u_alloc.hold_class_q\[2\]$_DFF_P_} D {eco_net_29}
eco_add_net  eco_net_30
eco_connect  {u_chan1} req_hold[0] eco_net_30
eco_connect  {u_alloc.hold_class_q\[3\]$_DFF_P_} D {eco_net_30}
eco_add_net  eco_net_31
eco_connect  {u_chan1} req_hold[1] eco_net_31
eco_connect  {u_alloc.hold_class_q\[4\]$_DFF_P_} D {eco_net_31}
eco_add_net  eco_net_32
eco_connect  {u_chan1} req_hold[2] eco_net_32
eco_connect  {u_alloc.hold_class_q\[5\]$_DFF_P_} D {eco_net_32}
eco_add_net  eco_net_33
eco_connect  {u_chan2} req_hold[0] eco_net_33
eco_connect  {u_alloc.hold_class_q\[6\]$_DFF_P_} D {eco_net_33}
eco_add_net  eco_net_34
eco_connect  {u_chan2} req_hold[1] eco_net_34
eco_connect  {u_alloc.hold_class_q\[7\]$_DFF_P_} D {eco_net_34}
eco_add_net  eco_net_35
eco_connect  {u_chan2} req_hold[2] eco_net_35
eco_connect  {u_alloc.hold_class_q\[8\]$_DFF_P_} D {eco_net_35}
eco_add_net  eco_net_36
eco_connect  {u_chan3} req_hold[0] eco_net_36
eco_connect  {u_alloc.hold_class_q\[9\]$_DFF_P_} D {eco_net_36}
# dead logic
eco_sweep
