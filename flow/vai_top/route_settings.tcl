# ============================================================================
# route_settings.tcl : vai_top routing stage settings
# ============================================================================

# The detailed router stops after its tenth iteration (0 to 9), so that a
# run that stops converging still ends with a routed database and every
# later stage. Its iterations over the whole die take 4 to 20 minutes here.
# Below some 100 markers it turns to its guides-tiles mode, whose workers
# span the merged global-route guides of the marked nets; at this level one
# such worker ran alone for 72 to 94 minutes an iteration in the fifth and
# sixth builds, which reached that mode with about 100 markers. Release
# 1.0's build ended with no marker at iteration 5. The first build with the
# views' transition limit reached 4 markers at iteration 4 (a short to VSS
# on M3 at a strap's via stack and an end-of-line keep-out on M2), kept
# them at iteration 5, and took 11 s and 1 s for those two guides-tiles
# iterations, so the bound was raised from 5 to 9.
set route_end_iteration 9
