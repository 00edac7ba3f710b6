include = "signoff/sk_flagger.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/sk_flagger/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.gds"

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
