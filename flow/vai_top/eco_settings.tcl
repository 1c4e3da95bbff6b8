# ============================================================================
# eco_settings.tcl : vai_top ECO round settings
# ============================================================================

# Setup repair by sizing and Vt swaps only (RSZ-0074 in rebuffering)
set eco_setup_sizing_only 1
