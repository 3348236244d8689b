# Lane ECO settings for routing and routed repair

# Routed hold repair at FF
# The designed tree moved the port registers' clocks against their mean, and
# input hold read -8 ps at FF after routing in the first routed run.
export LANE_ECO_HOLD_MARGIN = 5
