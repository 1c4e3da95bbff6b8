# ============================================================================
# eco_settings.tcl : ECO round settings of the attribute partition
# ============================================================================

# Routing only the changed nets after an ECO round stopped twice here on a
# pin without an access point, with some 240 violations left, so the round
# routes every signal net again from its guides
set eco_reroute all
