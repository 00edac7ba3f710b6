include = "signoff/sk_flagger.limits.toml"
design = "design.json"
# As for the block: equivalence and the decks run long on ten macros and about 30,000 cells.
patience = 10

# The change is judged against the synthesized netlist of its base, whose function it keeps.
[files]
synth = "build/flow/results/ihp-sg13g2/sk_flagger/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sk_flagger/metal_change/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sk_flagger/metal_change/6_final.gds"

# Metal-only change
# Every cell of the base, fill and spares included, stays where it was, so that only the
# metal and via masks are made again. The new clock sink of a spare flop is allowed for.
[frozen]
start = "build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_c09_flop_b", "spare_c43_flop_b", "spare_c44_flop_b", "spare_c45_flop_b", "spare_c67_flop_b"]
reason = "the rehearsal's five register copies are the second spare flops of the likely places, each a new clock sink on the leaf of the register that it copies"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sk_flagger.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sk_flagger.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplanning and stitches the eight chains after placement; functional mode holds shift and the reset bypass off"

# Reset
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous assertion, release through the two-flop synchronizer in sk_reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "with test_mode high the reset bypass passes rst_n straight to the registers, and the tester holds it steady while the chains shift"
