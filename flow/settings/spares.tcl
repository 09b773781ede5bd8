# ============================================================================
# spares.tcl : spare cell plan of the C0 revision
# ============================================================================

# Clusters over the standard-cell area, in proportion to the cell area of
# each tile of the grid
set spare_clusters        30
set spare_tiles           {12 8}

# A cluster's cells stand within this distance of its point, in um
set spare_reach           12.0

# Cluster contents: role, cell and the tie level of its inputs. The flop's
# clock and data are tied low. The AND-OR gate, which adds a term to an
# existing function, is the one that functional changes take most, so a
# cluster holds two.
set spare_cells {
  flop    DFFHQNx1_ASAP7_75t_L    lo
  nand4   NAND4xp75_ASAP7_75t_L   hi
  nor4    NOR4xp75_ASAP7_75t_L    lo
  oa22    OA22x2_ASAP7_75t_L      lo
  ao22    AO22x1_ASAP7_75t_L      hi
  oa21    OA21x2_ASAP7_75t_L      lo
  buffer  BUFx4_ASAP7_75t_L       lo
  nand2   NAND2x1_ASAP7_75t_L     hi
  nor2    NOR2x1_ASAP7_75t_L      lo
  ao21a   AO21x1_ASAP7_75t_L      hi
  ao21b   AO21x1_ASAP7_75t_L      hi
  delay   HB1xp67_ASAP7_75t_L     lo
}
set spare_tie_cells {
  tielo   TIELOx1_ASAP7_75t_L     lo
  tiehi   TIEHIx1_ASAP7_75t_L     hi
}

# Fillers that take the sites the spares leave free
set spare_filler_prefix   C0_FILLER_
