# Layout tool settings for the ECO stages

# Keep the logic
# An ECO may size, buffer and clone, but rebuilding cones changes the logic
# that its frozen table holds: at high effort, setup repair rebuilt 5,686
# register cones of the lane in the first routed ECO run. The setting is
# kept in the database, so the later stages hold to it too.
set_opt_config -keep_logic 1
