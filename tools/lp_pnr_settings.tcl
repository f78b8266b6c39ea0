# Setup repair and timed placement give slack beyond the target back to area
# and power (run 056: 0.86 mW less logic power than without, setup still met)
set_opt_config -spend_slack 1
