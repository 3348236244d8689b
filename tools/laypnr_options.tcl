# Layout tool settings for each placement step

# Work harder on setup, and close every end within reach
# Effort is not kept in the database, so each step sets it again.
set_effort $::env(PNR_EFFORT)
set_opt_config -close_reachable $::env(PNR_CLOSE_REACHABLE) -area_per_period $::env(PNR_AREA_PER_PERIOD)
