# ----------------------------------------------------------------------------
# tpe_demotion.toml
# Power estimate on the demotion limit run, 850 MHz
# ----------------------------------------------------------------------------

include = ["signoff/tpe.toml"]

# The release configuration takes its activity from the workload run, which
# makes no demotion. This estimate takes it from the limit run instead, so
# that the grant unit and the demotion queue are busy, and sets no goal.
[power]
workload = "test=limit_epoch"
