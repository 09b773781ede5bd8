# ============================================================================
# c1_patch.tcl : metal-only change of the C1 revision
# ============================================================================

# Nets of C0 at the two sites. The names are those of the synthesized
# netlist, which rebuilds byte for byte, and each was found by its
# function on random register states.
#
# Ingress, parse of a CLOSE: the pushed entry's kind and slot, shared by the
# four queue entries, and the stream's bound slot, stream_slot[cfg_tid],
# which the slot-count logic of the dictionary unit already selects.
#
# Scheduler, issue of ITEM_CLOSE: the term that loads close_done into the
# step register, the item's slot and the step register's slot inputs.
set c1_nets {
  kind1_n           _019485_
  kind0_n           _019483_
  entry_slot0       _019468_
  entry_slot1       _019471_
  bound_slot0       _049448_
  bound_slot1       _049443_
  close_load        _015801_
  item_slot0        _015810_
  item_slot1        _015812_
  step_slot0        _015811_
  step_slot1        _015813_
}

# Gates of the change, each on the nearest free spare of its cell: name,
# cell, inputs (pin and net, a name of the list above or a new net) and
# the new net that its output drives. The last column names the old net
# whose loads the new net takes over, all of them or one pin.
#
# The pushed entry's kind is CLOSE when kind[1] is set and kind[0] clear.
# The slot of every other kind is 0 at a CLOSE, so an OR adds the bound
# slot exactly there. At issue, the step's slot is 0 whenever close_done
# loads, so an OR adds the item's slot exactly there too.
set c1_gates {
  c1_kind0          NAND2x1_ASAP7_75t_L {A kind0_n B kind0_n}                     c1_entry_kind0  {}
  c1_close          NOR2x1_ASAP7_75t_L  {A kind1_n B c1_entry_kind0}              c1_entry_close  {}
  c1_entry_slot0    AO21x1_ASAP7_75t_L  {A1 c1_entry_close A2 bound_slot0 B entry_slot0} c1_entry_slot0 {entry_slot0 *}
  c1_entry_slot1    AO21x1_ASAP7_75t_L  {A1 c1_entry_close A2 bound_slot1 B entry_slot1} c1_entry_slot1 {entry_slot1 *}
  c1_step_slot0     AO21x1_ASAP7_75t_L  {A1 close_load A2 item_slot0 B step_slot0}  c1_step_slot0   {step_slot0 {u_sched.step_q[1]$_DFFE_PP_/D}}
  c1_step_slot1     AO21x1_ASAP7_75t_L  {A1 close_load A2 item_slot1 B step_slot1}  c1_step_slot1   {step_slot1 {u_sched.step_q[2]$_DFFE_PP_/D}}
}
