# C1 changes on C0, written by flow/c1_patch.tcl
spare      spare_09_nand4     NAND4xp75_ASAP7_75t_L  c1_close_n       A=_014346_ B=_016776_ C=_014354_ D=_014354_ -> c1_entry_close_n
spare      spare_09_nor2      NOR2x1_ASAP7_75t_L     c1_close         A=c1_entry_close_n B=_021403_ -> c1_entry_close
spare      spare_09_ao21a     AO21x1_ASAP7_75t_L     c1_entry_slot0   A1=c1_entry_close A2=_016766_ B=_021391_ -> c1_entry_slot0
spare      spare_09_ao21b     AO21x1_ASAP7_75t_L     c1_entry_slot1   A1=c1_entry_close A2=_016753_ B=_021395_ -> c1_entry_slot1
spare      spare_07_nand2     NAND2x1_ASAP7_75t_L    c1_load_n        A=_016642_ B=_015691_ -> c1_close_load_n
spare      spare_07_nor2      NOR2x1_ASAP7_75t_L     c1_load          A=c1_close_load_n B=c1_close_load_n -> c1_close_load
spare      spare_08_ao21a     AO21x1_ASAP7_75t_L     c1_step_slot0    A1=c1_close_load A2=_016645_ B=_016646_ -> c1_step_slot0
spare      spare_08_ao21b     AO21x1_ASAP7_75t_L     c1_step_slot1    A1=c1_close_load A2=_016647_ B=_016648_ -> c1_step_slot1
cut        _021391_           _059847_/B1 _059341_/B1 _058829_/B1 _058259_/A3 _058259_/A2 moved to c1_entry_slot0
cut        _021395_           _059849_/B1 _059343_/B1 _058831_/B1 _058263_/B1 moved to c1_entry_slot1
cut        _016646_           u_sched.step_q[1]$_DFFE_PP_/D moved to c1_step_slot0
cut        _016648_           u_sched.step_q[2]$_DFFE_PP_/D moved to c1_step_slot1
made       c1_entry_close_n
made       c1_entry_close
made       c1_entry_slot0
made       c1_entry_slot1
made       c1_close_load_n
made       c1_close_load
made       c1_step_slot0
made       c1_step_slot1
rerouted   _014346_
rerouted   _014354_
rerouted   _015691_
rerouted   _016642_
rerouted   _016645_
rerouted   _016646_
rerouted   _016647_
rerouted   _016648_
rerouted   _016753_
rerouted   _016766_
rerouted   _016776_
rerouted   _021391_
rerouted   _021395_
rerouted   _021403_
rerouted   c1_close_load
rerouted   c1_close_load_n
rerouted   c1_entry_close
rerouted   c1_entry_close_n
rerouted   c1_entry_slot0
rerouted   c1_entry_slot1
rerouted   c1_step_slot0
rerouted   c1_step_slot1
rerouted   spare_07_tie_hi
rerouted   spare_07_tie_lo
rerouted   spare_08_tie_hi
rerouted   spare_09_tie_hi
rerouted   spare_09_tie_lo
