include = "signoff/sk_flagger.limits.toml"
design = "eco/replace_off/design.json"
# As for the block: equivalence and the decks run long on ten macros and about 30,000 cells.
patience = 10

# Release 1.4: the replacement-off bit, made with spare cells on release 1.3's routed database.
# Equivalence proves the changed layout against the resynthesized changed RTL, and the bench,
# coverage and mutants run on the changed RTL.
[files]
synth = "build/flow/results/ihp-sg13g2/sk_flagger/replace_off_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sk_flagger/replace_off/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sk_flagger/replace_off/6_final.gds"

# Metal-only change
# Every cell of release 1.3, fill and spares included, stays where it was, so that only
# metal and via masks are made again.
[frozen]
start = "build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_c13_flop", "spare_c38_flop", "spare_c51_flop", "spare_c59_flop", "spare_c64_flop", "spare_c72_flop"]
reason = "the six spare flops that hold the new bit are new clock sinks, each on the leaf of a register of its own gated clock beside it"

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
reason = "the flow swaps in scan flops after floorplanning and stitches the eight chains after placement, and the change links its six flops into them; functional mode holds shift and the reset bypass off"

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
