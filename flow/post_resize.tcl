# Setup repair with the placement estimate
# The statistics band spreads its units over the whole band, so the select and enable nets of
# the pyramid and evaluator run long, and repair_design alone left the placement 1.7 ns short.
# Repair here keeps the placement's timing close to what the later stages see. The margin is
# that of global routing, 0.40 ns: the placement estimate reads the long nets into the mask
# unit's flag counters about 0.5 ns slower than extraction does, and with 0.2 ns this stage
# stood 0.536 ns below sign-off (r19), outside the stage-margin window.
repair_timing_helper -setup -setup_margin 0.40
