# ============================================================================
# floorplan.tcl : core, bank band, fences, taps and pins
# ============================================================================

# ---------------------------------------------------------------------------
# Core
# ---------------------------------------------------------------------------

set site_name             asap7sc7p5t
set core_utilization      0.56

# The scan swap and repair grew the synthesized cell area by 30% up to
# detailed placement, and 5% more is kept for the clock tree and hold
# buffers, so the routed design lands at 56%.
set expected_growth       0.35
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
set pin_hor_layers        {M4}
set pin_ver_layers        {M5}
