# ============================================================================
# eco_settings.tcl : vai_top ECO round settings
# ============================================================================

# Setup repair by sizing and Vt swaps only (RSZ-0074 in rebuffering)
set eco_setup_sizing_only 1

# The round's router routes the nets that the round changed and works on
# the markers that routing left, in four iterations (0 to 3) over the whole
# die. Below some 100 markers the router then turns to its guides-tiles
# mode, whose workers span the merged global-route guides of the marked
# nets. At this level one worker then ran alone for 72 to 94 minutes an
# iteration, which removed 5 to 13 markers. The round ends before that
# mode, and the markers left stand in the sign-off's routing and DRC
# checks (runs/top_route.rst, section 6).
set eco_route_end_iteration 3
