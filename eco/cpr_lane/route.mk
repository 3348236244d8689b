# Lane ECO settings for routing and routed repair

# Routed hold repair at FF
# The designed tree moved the port registers' clocks against their mean, and
# input hold read -8 ps at FF after routing in the first routed run.
export LANE_ECO_HOLD_MARGIN = 5

# Routed setup repair by threshold voltage alone, after the hold repair
# The flow's extraction read the lane 8 ps worse than sign-off after the
# hold repair of run eco-lane-14, so the margin covers that as well.
export LANE_VT_SETUP_MARGIN = 12

# Routed balance of the lane's taps and leaves by threshold voltage
# It took the lane's clock skew from 24.4 to 20.0 ps (run eco-lane-17), but
# it also moves the mean that the port budgets count from, and neither the
# repairs with both corners loaded nor steps at one corner alone brought the
# input ports back: setup +4.4 ps and +1.4 ps against release 1.0's +4.6 ps
# (runs eco-lane-17 to 19), which also broke the lane view's least period
# in the top by 0.9 ps (run eco-top-18). It is therefore off.
export LANE_ROUTED_BALANCE = 0
