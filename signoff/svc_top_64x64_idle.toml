# =============================================================================
# svc_top_64x64_idle.toml : the derivative top's power in an idle stretch of the bench
# =============================================================================
# The bench has no idle run of its own. In the ring run with seed 8 the TAP
# waits in Run-Test/Idle for 558 cycles after the last response of the
# snapshot round: no request, response, wake or write-through, no ring access,
# and every array enable low. The window keeps 100 cycles from each end.
# Run with --only power on a built layout; it is no sign-off of its own.
include = ["signoff/svc_top_64x64.toml"]
name    = "svc_top_64x64-idle"

[power]
workload = "+test=ring +seed=8 +period_ns=1.000"
from_ns  = 327683
to_ns    = 328041
