# ============================================================================
# 10_first_miss.tcl
# Metal-only netlist edits on spare cells
# ============================================================================

# Written by scripts/eco_spares.py; do not edit.
#   endpoints changed   8
#   spares used         16  (aoi22 3, mux 8, nand2 5)
#   cells added         0

# reg u_sched.losing\[0\]$_SDFF_PP0_: u_sched.losing\[0\]$_SDFF_PP0_/D takes and_nand of _03840_ and _06330_ with _18293_
eco_use_spare spare_g17_aoi22_0
eco_connect  spare_g17_aoi22_0 A1 {_03840_}
eco_connect  spare_g17_aoi22_0 A2 {_06330_}
eco_add_net  eco_metal_net_1
eco_connect  spare_g17_aoi22_0 Y eco_metal_net_1
eco_use_spare spare_g20_mux_0
eco_connect  spare_g20_mux_0 A1 {_18293_}
eco_connect  spare_g20_mux_0 A2 {eco_metal_net_1}
eco_add_net  eco_metal_net_2
eco_connect  spare_g20_mux_0 Y eco_metal_net_2
eco_connect  {u_sched.losing\[0\]$_SDFF_PP0_} D eco_metal_net_2

# reg u_sched.losing\[1\]$_SDFF_PP0_: u_sched.losing\[1\]$_SDFF_PP0_/D takes and_nand of _03841_ and _06311_ with _18294_
eco_use_spare spare_g17_nand2_0
eco_connect  spare_g17_nand2_0 A {_03841_}
eco_connect  spare_g17_nand2_0 B {_06311_}
eco_add_net  eco_metal_net_3
eco_connect  spare_g17_nand2_0 Y eco_metal_net_3
eco_use_spare spare_g17_mux_0
eco_connect  spare_g17_mux_0 A1 {_18294_}
eco_connect  spare_g17_mux_0 A2 {eco_metal_net_3}
eco_add_net  eco_metal_net_4
eco_connect  spare_g17_mux_0 Y eco_metal_net_4
eco_connect  {u_sched.losing\[1\]$_SDFF_PP0_} D eco_metal_net_4

# reg u_sched.losing\[2\]$_SDFF_PP0_: u_sched.losing\[2\]$_SDFF_PP0_/D takes and_nand of _03842_ and _06317_ with _18295_
eco_use_spare spare_g20_aoi22_0
eco_connect  spare_g20_aoi22_0 A1 {_03842_}
eco_connect  spare_g20_aoi22_0 A2 {_06317_}
eco_add_net  eco_metal_net_5
eco_connect  spare_g20_aoi22_0 Y eco_metal_net_5
eco_use_spare spare_sched2_mux_0
eco_connect  spare_sched2_mux_0 A1 {_18295_}
eco_connect  spare_sched2_mux_0 A2 {eco_metal_net_5}
eco_add_net  eco_metal_net_6
eco_connect  spare_sched2_mux_0 Y eco_metal_net_6
eco_connect  {u_sched.losing\[2\]$_SDFF_PP0_} D eco_metal_net_6

# reg u_sched.losing\[3\]$_SDFF_PP0_: u_sched.losing\[3\]$_SDFF_PP0_/D takes and_nand of _03843_ and _06324_ with _18296_
eco_use_spare spare_g17_nand2_1
eco_connect  spare_g17_nand2_1 A {_03843_}
eco_connect  spare_g17_nand2_1 B {_06324_}
eco_add_net  eco_metal_net_7
eco_connect  spare_g17_nand2_1 Y eco_metal_net_7
eco_use_spare spare_g19_mux_0
eco_connect  spare_g19_mux_0 A1 {_18296_}
eco_connect  spare_g19_mux_0 A2 {eco_metal_net_7}
eco_add_net  eco_metal_net_8
eco_connect  spare_g19_mux_0 Y eco_metal_net_8
eco_connect  {u_sched.losing\[3\]$_SDFF_PP0_} D eco_metal_net_8

# reg u_sched.losing\[4\]$_SDFF_PP0_: u_sched.losing\[4\]$_SDFF_PP0_/D takes and_nand of _03844_ and _06348_ with _18297_
eco_use_spare spare_g14_aoi22_0
eco_connect  spare_g14_aoi22_0 A1 {_03844_}
eco_connect  spare_g14_aoi22_0 A2 {_06348_}
eco_add_net  eco_metal_net_9
eco_connect  spare_g14_aoi22_0 Y eco_metal_net_9
eco_use_spare spare_g16_mux_0
eco_connect  spare_g16_mux_0 A1 {_18297_}
eco_connect  spare_g16_mux_0 A2 {eco_metal_net_9}
eco_add_net  eco_metal_net_10
eco_connect  spare_g16_mux_0 Y eco_metal_net_10
eco_connect  {u_sched.losing\[4\]$_SDFF_PP0_} D eco_metal_net_10

# reg u_sched.losing\[5\]$_SDFF_PP0_: u_sched.losing\[5\]$_SDFF_PP0_/D takes and_nand of _03845_ and net640 with _18298_
eco_use_spare spare_g20_nand2_0
eco_connect  spare_g20_nand2_0 A {_03845_}
eco_connect  spare_g20_nand2_0 B {net640}
eco_add_net  eco_metal_net_11
eco_connect  spare_g20_nand2_0 Y eco_metal_net_11
eco_use_spare spare_sched1_mux_0
eco_connect  spare_sched1_mux_0 A1 {_18298_}
eco_connect  spare_sched1_mux_0 A2 {eco_metal_net_11}
eco_add_net  eco_metal_net_12
eco_connect  spare_sched1_mux_0 Y eco_metal_net_12
eco_connect  {u_sched.losing\[5\]$_SDFF_PP0_} D eco_metal_net_12

# reg u_sched.losing\[6\]$_SDFF_PP0_: u_sched.losing\[6\]$_SDFF_PP0_/D takes and_nand of _03846_ and _06335_ with _18299_
eco_use_spare spare_g14_nand2_0
eco_connect  spare_g14_nand2_0 A {_03846_}
eco_connect  spare_g14_nand2_0 B {_06335_}
eco_add_net  eco_metal_net_13
eco_connect  spare_g14_nand2_0 Y eco_metal_net_13
eco_use_spare spare_g14_mux_0
eco_connect  spare_g14_mux_0 A1 {_18299_}
eco_connect  spare_g14_mux_0 A2 {eco_metal_net_13}
eco_add_net  eco_metal_net_14
eco_connect  spare_g14_mux_0 Y eco_metal_net_14
eco_connect  {u_sched.losing\[6\]$_SDFF_PP0_} D eco_metal_net_14

# reg u_sched.losing\[7\]$_SDFF_PP0_: u_sched.losing\[7\]$_SDFF_PP0_/D takes and_nand of _03847_ and _06341_ with _18300_
eco_use_spare spare_g14_nand2_1
eco_connect  spare_g14_nand2_1 A {_03847_}
eco_connect  spare_g14_nand2_1 B {_06341_}
eco_add_net  eco_metal_net_15
eco_connect  spare_g14_nand2_1 Y eco_metal_net_15
eco_use_spare spare_g24_mux_0
eco_connect  spare_g24_mux_0 A1 {_18300_}
eco_connect  spare_g24_mux_0 A2 {eco_metal_net_15}
eco_add_net  eco_metal_net_16
eco_connect  spare_g24_mux_0 Y eco_metal_net_16
eco_connect  {u_sched.losing\[7\]$_SDFF_PP0_} D eco_metal_net_16

eco_metal_done
