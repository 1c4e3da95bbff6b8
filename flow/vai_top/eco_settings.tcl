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

# Hold target of the round. Any repair sends the router over the whole die
# again, and a second run of the router over a routed die adds some 330
# M1 and M2 spacing markers in its first iteration, of which its first
# three iterations clear none (runs/top_route.rst, section 8). The seventh
# build's routing stage ended with no marker, +48.6 ps of setup at SS and
# +5.1 ps of hold at FF on its own extraction (both modes); a round that
# aimed at 6 ps added three hold buffers and ended its four iterations with
# 15 markers. The round's target was therefore 5 ps, against the level's
# 6 ps. In the twelfth build (views with the input transition limit) three
# port paths into the ingress skid registers lay at +0.08 to +5 ps after
# routing; at 5 ps the round added three hold buffers and its router began
# with 300 markers (runs/top_route.rst, section 14). The round's target is
# now 0 ps: it repairs hold misses only, and the flat run and the sign-off
# slack show the hold left at those paths.
set eco_hold_margin_ps 0
