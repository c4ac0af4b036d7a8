include = "signoff/dalby_dfs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dalby_dfs.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_7m.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/dalby_dfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalby_dfs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"
