# Setup repair with the placement estimate
# The statistics band spreads its units over the whole band, so the select and enable nets of
# the pyramid and evaluator run long, and repair_design alone left the placement 1.7 ns short.
# Repair here, to the margin of the later stages (SETUP_SLACK_MARGIN, which this stage does
# not see), keeps the placement's timing close to what the later stages see.
repair_timing_helper -setup -setup_margin 0.2
