# Repair on the global routes
# The step's repair takes the hold margin from the environment: one far below zero leaves every hold
# path to the other repairs.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
