# Scan flops in place of the plain ones
# This runs before the power grid, which scan_replace does not survive on this kit.
# Chains are stitched by location after the first placement (flow/scan_stitch.tcl).
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
