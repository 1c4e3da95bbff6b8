# ============================================================================
# views_settings.tcl : vai_partition timing view settings
# ============================================================================

# Upper input transition T, in ps, at which the views take the setup checks
# of every data input, and which they give each data input as its maximum
# transition. The kit's default maximum transition is 320 ps; T leaves room
# below it. The hold checks stay at an ideal transition (specification,
# section 7).
set input_transition_max_ps 250
