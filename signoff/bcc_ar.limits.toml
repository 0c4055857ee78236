# ==============================================================================
# bcc_ar.limits.toml     Shuozhou-BCC release 4.0 limits: area recovery
# ==============================================================================

# Release 4.0 is a smaller derivative of release 2.0 at the block's own
# clocks: the same function, the same 13 macros at full size and the same
# ports on the same edges, in a new outline at least 15% smaller than the
# 147.96 x 272.16 um die of releases 1.0 to 3.0. It keeps every limit of
# release 2.0, the bound on the sustained workload's power included.
include = "signoff/bcc_lp.limits.toml"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# 85% of the 40,268.8 um2 die of releases 1.0 to 3.0
[[goal]]
figure = "die_area_um2"
max    = 34228.0
