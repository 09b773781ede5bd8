# ============================================================================
# c1_patch.tcl : metal-only change of the C1 revision
# ============================================================================

# Nets of C0 at the two sites. The names are those of the synthesized
# netlist, which rebuilds byte for byte, and each was found by its
# function on random register states or as an input that the four queue
# entries' registers share.
#
# Ingress, parse of a CLOSE: the inputs of the two gates that give the
# pushed entry's kind bits, kind[1] = x & b1 | b and kind[0] = x & !a2n | b,
# the pushed entry's slot, shared by the four queue entries, and the
# stream's bound slot, stream_slot[cfg_tid], which the slot-count logic of
# the dictionary unit already selects. The kind[0] net itself is driven by
# an AOI21x1 that the patch's wire took to 117 ps against 110.
#
# Scheduler, issue of ITEM_CLOSE: the two factors of the term that loads
# close_done into the step register, the item's slot and the step
# register's slot inputs.
set c1_nets {
  kind_x            _014346_
  kind_b1           _016776_
  kind_a2n          _014354_
  kind_b            _021403_
  entry_slot0       _021391_
  entry_slot1       _021395_
  bound_slot0       _016766_
  bound_slot1       _016753_
  close_item        _016642_
  close_fire        _015691_
  item_slot0        _016645_
  item_slot1        _016647_
  step_slot0        _016646_
  step_slot1        _016648_
}

# Gates of the change, each on the nearest free spare of its cell: name,
# cell, inputs (pin and net, a name of the list above or a new net) and
# the new net that its output drives. The last column names the old net
# whose loads the new net takes over, all of them or one pin.
#
# The pushed entry's kind is CLOSE when kind[1] is set and kind[0] clear,
# which is x & b1 & a2n & !b: a NAND4 with a2n on two pins and a NOR2 with
# b. The slot of every other kind is 0 at a CLOSE, so an OR adds the bound
# slot exactly there. At issue, the step's slot is 0 whenever close_done
# loads, so an OR adds the item's slot exactly there too. A NOR2 with its
# inputs joined serves as the inverter after the scheduler's NAND2.
set c1_gates {
  c1_close_n        NAND4xp75_ASAP7_75t_L {A kind_x B kind_b1 C kind_a2n D kind_a2n} c1_entry_close_n {}
  c1_close          NOR2x1_ASAP7_75t_L  {A c1_entry_close_n B kind_b}             c1_entry_close  {}
  c1_entry_slot0    AO21x1_ASAP7_75t_L  {A1 c1_entry_close A2 bound_slot0 B entry_slot0} c1_entry_slot0 {entry_slot0 *}
  c1_entry_slot1    AO21x1_ASAP7_75t_L  {A1 c1_entry_close A2 bound_slot1 B entry_slot1} c1_entry_slot1 {entry_slot1 *}
  c1_load_n         NAND2x1_ASAP7_75t_L {A close_item B close_fire}               c1_close_load_n {}
  c1_load           NOR2x1_ASAP7_75t_L  {A c1_close_load_n B c1_close_load_n}     c1_close_load   {}
  c1_step_slot0     AO21x1_ASAP7_75t_L  {A1 c1_close_load A2 item_slot0 B step_slot0} c1_step_slot0 {step_slot0 {u_sched.step_q[1]$_DFFE_PP_/D}}
  c1_step_slot1     AO21x1_ASAP7_75t_L  {A1 c1_close_load A2 item_slot1 B step_slot1} c1_step_slot1 {step_slot1 {u_sched.step_q[2]$_DFFE_PP_/D}}
}
