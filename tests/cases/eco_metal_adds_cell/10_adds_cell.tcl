# ============================================================================
# 10_adds_cell.tcl
# Faulty metal-only edit that adds a gate
# ============================================================================

eco_use_spare spare_sched1_nand2_0
eco_add_net  eco_case_net_1
eco_add_inst eco_case_cell_1 INVx1_ASAP7_75t_R
eco_connect  eco_case_cell_1 A spare_sched1_tie_logic_net
eco_connect  eco_case_cell_1 Y eco_case_net_1
eco_connect  spare_sched1_nand2_0 A eco_case_net_1
eco_metal_done
