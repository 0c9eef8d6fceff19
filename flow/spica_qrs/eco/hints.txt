# ============================================================================
# hints.txt
# Class of each partition port for the hold edits
# ============================================================================

# A load of a partition's released hold goes to the class hold of the
# ports whose stored-beat flag its term combines it with: ports 0 and 1
# are class 0, ports 2 and 3 class 1, ports 4 to 7 class 2.
u_beat_count.present\[0\]$_DFF_P_  u_alloc.hold_class_q\[0\]$_DFF_P_
u_beat_count.present\[1\]$_DFF_P_  u_alloc.hold_class_q\[0\]$_DFF_P_
u_beat_count.present\[2\]$_DFF_P_  u_alloc.hold_class_q\[1\]$_DFF_P_
u_beat_count.present\[3\]$_DFF_P_  u_alloc.hold_class_q\[1\]$_DFF_P_
u_beat_count.present\[4\]$_DFF_P_  u_alloc.hold_class_q\[2\]$_DFF_P_
u_beat_count.present\[5\]$_DFF_P_  u_alloc.hold_class_q\[2\]$_DFF_P_
u_beat_count.present\[6\]$_DFF_P_  u_alloc.hold_class_q\[2\]$_DFF_P_
u_beat_count.present\[7\]$_DFF_P_  u_alloc.hold_class_q\[2\]$_DFF_P_
u_beat_count.present\[8\]$_DFF_P_  u_alloc.hold_class_q\[3\]$_DFF_P_
u_beat_count.present\[9\]$_DFF_P_  u_alloc.hold_class_q\[3\]$_DFF_P_
u_beat_count.present\[10\]$_DFF_P_  u_alloc.hold_class_q\[4\]$_DFF_P_
u_beat_count.present\[11\]$_DFF_P_  u_alloc.hold_class_q\[4\]$_DFF_P_
u_beat_count.present\[12\]$_DFF_P_  u_alloc.hold_class_q\[5\]$_DFF_P_
u_beat_count.present\[13\]$_DFF_P_  u_alloc.hold_class_q\[5\]$_DFF_P_
u_beat_count.present\[14\]$_DFF_P_  u_alloc.hold_class_q\[5\]$_DFF_P_
u_beat_count.present\[15\]$_DFF_P_  u_alloc.hold_class_q\[5\]$_DFF_P_
u_beat_count.present\[16\]$_DFF_P_  u_alloc.hold_class_q\[6\]$_DFF_P_
u_beat_count.present\[17\]$_DFF_P_  u_alloc.hold_class_q\[6\]$_DFF_P_
u_beat_count.present\[18\]$_DFF_P_  u_alloc.hold_class_q\[7\]$_DFF_P_
u_beat_count.present\[19\]$_DFF_P_  u_alloc.hold_class_q\[7\]$_DFF_P_
u_beat_count.present\[20\]$_DFF_P_  u_alloc.hold_class_q\[8\]$_DFF_P_
u_beat_count.present\[21\]$_DFF_P_  u_alloc.hold_class_q\[8\]$_DFF_P_
u_beat_count.present\[22\]$_DFF_P_  u_alloc.hold_class_q\[8\]$_DFF_P_
u_beat_count.present\[23\]$_DFF_P_  u_alloc.hold_class_q\[8\]$_DFF_P_
u_beat_count.present\[24\]$_DFF_P_  u_alloc.hold_class_q\[9\]$_DFF_P_
u_beat_count.present\[25\]$_DFF_P_  u_alloc.hold_class_q\[9\]$_DFF_P_
u_beat_count.present\[26\]$_DFF_P_  u_alloc.hold_class_q\[10\]$_DFF_P_
u_beat_count.present\[27\]$_DFF_P_  u_alloc.hold_class_q\[10\]$_DFF_P_
u_beat_count.present\[28\]$_DFF_P_  u_alloc.hold_class_q\[11\]$_DFF_P_
u_beat_count.present\[29\]$_DFF_P_  u_alloc.hold_class_q\[11\]$_DFF_P_
u_beat_count.present\[30\]$_DFF_P_  u_alloc.hold_class_q\[11\]$_DFF_P_
u_beat_count.present\[31\]$_DFF_P_  u_alloc.hold_class_q\[11\]$_DFF_P_
