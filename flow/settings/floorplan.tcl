# ============================================================================
# floorplan.tcl : core, bank band, fences, taps and pins
# ============================================================================

# ---------------------------------------------------------------------------
# Core
# ---------------------------------------------------------------------------

set site_name             asap7sc7p5t
set core_utilization      0.56

# Utilization counts standard cells with the taps, and macros, over the
# core area (specification, section 8.1). Synthesis gave 7,302 um2 of
# cells at the frozen RTL, and the routed layout of run r09 held 9,758.3
# um2 with the taps, a growth of 33.64% from the scan swap, repair, the
# clock tree and hold buffers. The core is sized from that growth.
set expected_growth       0.3364

# The core is taken as the figures of release 1.1, 244.512 x 153.360 um,
# which that sizing gave, so that a change of the RTL keeps the footprint
# that tops are planned with. The ingress mend alone would have widened it
# by 0.432 um, and the die past the area goal of 39,300 um2.
set core_size             {244.512 153.360}

# Both utilization checks hold the routed design to 56% within half a
# point. The placed design lacks the clock tree and hold buffers, which
# added 2.34% to the cell area from detailed placement to routing in run
# r09 (9,534.9 to 9,758.3 um2), so the floorplan check judges the placed
# cell area grown by that share.
set utilization_band      0.005
set routing_growth        0.0234
set core_aspect           1.6
set core_margin           2.16
set min_side_width        24.0

# ---------------------------------------------------------------------------
# Bank band and channels
# ---------------------------------------------------------------------------

set channel_width         12.0
set channel_fence_height  42.0

# The write buffer strip is sized for its registers at 35%, which leaves
# room for the bypass selects that join them.
set strip_density         0.35
set strip_patterns        {u_stage.g_buffer*}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

set tap_master            TAPCELL_ASAP7_75t_L
set tap_distance          25

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set west_ports            {s_axis_*}
set east_ports            {m_axis_* evt_*}
set south_ports           {clk rst_n scan_en scan_in* scan_out*}
set south_span            40.0
set pin_plan_file         pin_plan.txt
set pin_width             0.084
set pin_depth             0.024
