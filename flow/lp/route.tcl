# AFTER DETAILED ROUTING (derivative)
# The base's routed evening-out of the clock tree and hold repair, then the
# derivative's own clock skew stage.
source $::env(ROUTED_CLOCK_HOOK)
source $::env(LP_SKEW_SCRIPT)
