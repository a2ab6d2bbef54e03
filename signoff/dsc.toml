include = "signoff/dsc.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/dsc/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/dsc/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/dsc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by placement"

