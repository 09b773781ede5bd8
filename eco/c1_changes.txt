# C1 changes on C0, written by flow/c1_patch.tcl
spare      spare_01_nand2     NAND2x1_ASAP7_75t_L    c1_kind0         A=_019483_ B=_019483_ -> c1_entry_kind0
spare      spare_01_nor2      NOR2x1_ASAP7_75t_L     c1_close         A=_019485_ B=c1_entry_kind0 -> c1_entry_close
spare      spare_01_ao21a     AO21x1_ASAP7_75t_L     c1_entry_slot0   A1=c1_entry_close A2=_049448_ B=_019468_ -> c1_entry_slot0
spare      spare_01_ao21b     AO21x1_ASAP7_75t_L     c1_entry_slot1   A1=c1_entry_close A2=_049443_ B=_019471_ -> c1_entry_slot1
spare      spare_07_ao21b     AO21x1_ASAP7_75t_L     c1_step_slot0    A1=_015801_ A2=_015810_ B=_015811_ -> c1_step_slot0
spare      spare_07_ao21a     AO21x1_ASAP7_75t_L     c1_step_slot1    A1=_015801_ A2=_015812_ B=_015813_ -> c1_step_slot1
cut        _019468_           _058012_/B1 _057478_/B1 _056939_/B1 _056379_/B1 moved to c1_entry_slot0
cut        _019471_           _058013_/B1 _057479_/B1 _056940_/B1 _056382_/B1 moved to c1_entry_slot1
cut        _015811_           u_sched.step_q[1]$_DFFE_PP_/D moved to c1_step_slot0
cut        _015813_           u_sched.step_q[2]$_DFFE_PP_/D moved to c1_step_slot1
made       c1_entry_kind0
made       c1_entry_close
made       c1_entry_slot0
made       c1_entry_slot1
made       c1_step_slot0
made       c1_step_slot1
rerouted   _015801_
rerouted   _015810_
rerouted   _015811_
rerouted   _015812_
rerouted   _015813_
rerouted   _019468_
rerouted   _019471_
rerouted   _019483_
rerouted   _019485_
rerouted   _049443_
rerouted   _049448_
rerouted   c1_entry_close
rerouted   c1_entry_kind0
rerouted   c1_entry_slot0
rerouted   c1_entry_slot1
rerouted   c1_step_slot0
rerouted   c1_step_slot1
rerouted   spare_01_tie_hi
rerouted   spare_01_tie_lo
rerouted   spare_07_tie_hi
