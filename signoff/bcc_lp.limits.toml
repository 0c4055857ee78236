# ==============================================================================
# bcc_lp.limits.toml     Shuozhou-BCC release 2.0 limits: power recovery
# ==============================================================================

# Release 2.0 is the next base-layer revision of the block. It keeps every
# limit of the block and its outline, and bounds the power of the sustained
# workload.
include = "signoff/bcc.limits.toml"

# Power is that of the whole sustained workload, at the typical corner
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Release 1.2 drew 88.7 mW with each SRAM taken as 3 mW. The 13 macros clock
# on every core cycle, though they are accessed in a few percent of cycles.
[[goal]]
figure = "power_mw"
max    = 55.0
