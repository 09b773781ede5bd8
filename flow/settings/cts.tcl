# ============================================================================
# cts.tcl : clock tree and SRAM clock taps
# ============================================================================

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

set clock_buffers         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_max_slew        60
set clock_max_skew        30

# ---------------------------------------------------------------------------
# SRAM clock offset
# ---------------------------------------------------------------------------

# Each SRAM clock pin hangs on its own buffer, tapped from the register
# tree early enough that its inputs keep this hold slack at FF under the
# raised hold uncertainty. The SRAM clock pin loads 25 fF, on which a
# BUFx4 gave 86 ps at SS after extraction, so the buffer is a BUFx12f.
set ram_clock_buffer      BUFx12f_ASAP7_75t_L
set ram_clock_repeater    BUFx12f_ASAP7_75t_L
set ram_clock_drivers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                           BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ram_hold_target       25
# Extraction read the feed's slew up to 25% above the placement estimate
# that chose the tap, so the estimate is held to 62 ps against 80.
set ram_tap_max_slew      62

# The tree's root net is the earliest tap, and there the SRAM path has
# still two buffers and the long feed to the band against five levels of
# the register tree, which gave only 12 to 30 ps of offset at FF. Every
# register is therefore clocked through extra root stages below the SRAM
# taps, and CRPR takes their variation back on register paths.
set root_delay_buffer     BUFx4_ASAP7_75t_L
set root_delay_stages     2
