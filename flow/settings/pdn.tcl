# ============================================================================
# pdn.tcl : rails and straps of the power grid
# ============================================================================

set rail_pitch            0.54
set m5_strap              {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap              {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap              {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap              {width 1.6   spacing 1.6   pitch 21.6 offset 4.0}
set m9_strap              {width 1.6   spacing 1.6   pitch 21.6 offset 4.0}
