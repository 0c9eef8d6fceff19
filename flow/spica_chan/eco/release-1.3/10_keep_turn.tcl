# ============================================================================
# 10_keep_turn.tcl
# Spare-cell selection joined into one gate input
# ============================================================================

# Written by scripts/eco_select.py; do not edit.
#   endpoints changed   22
#   pin                 _23355_/C1
#   spares used         9  (aoi22 3, inv 1, nand2 1, oai22 4)
#   cells added         0

# select level 0 on _06385_
eco_use_spare spare_g20_oai22_0
eco_connect  spare_g20_oai22_0 A1 {_03840_}
eco_connect  spare_g20_oai22_0 A2 {_06385_}
eco_connect  spare_g20_oai22_0 B1 {_03841_}
eco_connect  spare_g20_oai22_0 B2 {_02938_}
eco_add_net  eco_turn_net_1
eco_connect  spare_g20_oai22_0 Y eco_turn_net_1
eco_use_spare spare_sched2_aoi22_0
eco_connect  spare_sched2_aoi22_0 A1 {_03842_}
eco_connect  spare_sched2_aoi22_0 A2 {_02938_}
eco_connect  spare_sched2_aoi22_0 B1 {_03843_}
eco_connect  spare_sched2_aoi22_0 B2 {_06385_}
eco_add_net  eco_turn_net_2
eco_connect  spare_sched2_aoi22_0 Y eco_turn_net_2
eco_use_spare spare_sched2_oai22_0
eco_connect  spare_sched2_oai22_0 A1 {_03844_}
eco_connect  spare_sched2_oai22_0 A2 {_06385_}
eco_connect  spare_sched2_oai22_0 B1 {_03845_}
eco_connect  spare_sched2_oai22_0 B2 {_02938_}
eco_add_net  eco_turn_net_3
eco_connect  spare_sched2_oai22_0 Y eco_turn_net_3
eco_use_spare spare_sched1_aoi22_0
eco_connect  spare_sched1_aoi22_0 A1 {_03846_}
eco_connect  spare_sched1_aoi22_0 A2 {_02938_}
eco_connect  spare_sched1_aoi22_0 B1 {_03847_}
eco_connect  spare_sched1_aoi22_0 B2 {_06385_}
eco_add_net  eco_turn_net_4
eco_connect  spare_sched1_aoi22_0 Y eco_turn_net_4

# select level 1 on _06382_
eco_use_spare spare_sched1_oai22_0
eco_connect  spare_sched1_oai22_0 A1 {eco_turn_net_1}
eco_connect  spare_sched1_oai22_0 A2 {_06382_}
eco_connect  spare_sched1_oai22_0 B1 {eco_turn_net_2}
eco_connect  spare_sched1_oai22_0 B2 {_02939_}
eco_add_net  eco_turn_net_5
eco_connect  spare_sched1_oai22_0 Y eco_turn_net_5
eco_use_spare spare_g19_oai22_0
eco_connect  spare_g19_oai22_0 A1 {eco_turn_net_3}
eco_connect  spare_g19_oai22_0 A2 {_06382_}
eco_connect  spare_g19_oai22_0 B1 {eco_turn_net_4}
eco_connect  spare_g19_oai22_0 B2 {_02939_}
eco_add_net  eco_turn_net_6
eco_connect  spare_g19_oai22_0 Y eco_turn_net_6

# select level 2 on _06344_
eco_use_spare spare_g19_aoi22_0
eco_connect  spare_g19_aoi22_0 A1 {eco_turn_net_5}
eco_connect  spare_g19_aoi22_0 A2 {_02940_}
eco_connect  spare_g19_aoi22_0 B1 {eco_turn_net_6}
eco_connect  spare_g19_aoi22_0 B2 {_06344_}
eco_add_net  eco_turn_net_7
eco_connect  spare_g19_aoi22_0 Y eco_turn_net_7

# _23355_/C1 takes _06397_ | ~data[select]
eco_use_spare spare_g20_inv_1
eco_connect  spare_g20_inv_1 A {_06397_}
eco_add_net  eco_turn_net_8
eco_connect  spare_g20_inv_1 Y eco_turn_net_8
eco_use_spare spare_g20_nand2_1
eco_connect  spare_g20_nand2_1 A {eco_turn_net_8}
eco_connect  spare_g20_nand2_1 B {eco_turn_net_7}
eco_add_net  eco_turn_net_9
eco_connect  spare_g20_nand2_1 Y eco_turn_net_9
eco_connect  {_23355_} C1 eco_turn_net_9

eco_sweep
eco_spare_done
