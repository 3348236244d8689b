# Lane ECO settings for routing and routed repair

# Routed hold repair at FF
# The designed tree moved the port registers' clocks against their mean, and
# input hold read -8 ps at FF after routing in the first routed run.
export LANE_ECO_HOLD_MARGIN = 5

# Routed setup repair by threshold voltage alone, after the hold repair
# The flow's extraction read the lane 8 ps worse than sign-off after the
# hold repair of run eco-lane-14, so the margin covers that as well.
export LANE_VT_SETUP_MARGIN = 12
