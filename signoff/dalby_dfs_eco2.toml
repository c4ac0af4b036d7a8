# Release 1.3: the restart race fixed, as an ECO on release 1.1's routed database
include = ["signoff/dalby_dfs.limits.toml", "signoff/dalby_dfs.crossings.toml"]
design = "build/eco2/src/design.json"

[vars]
layout = "build/eco2/layout"

[files]
synth = "build/eco2/synth/dalby_dfs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# Port budgets in scan shift, and for the scan ports in functional mode. The
# functional ports keep their functional budgets in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "mc_evt_*"
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "mc_cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dp_*"
modes = ["shift"]
input_ns = [0.0, 0.760]

[[timing.port]]
name = "rr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 0.841]

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 0.841]

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[allow]]
what = "unread_input"
names = ["dp_vblank"]
reason = "the display pipe presents its blanking flags as one set; the block fetches by line number and the FRAME register, so only the horizontal flag is used"

# Release 1.1's routed database is the start. Only the new cells may take a
# place; every cell of release 1.1 keeps its own, and no register is added.
[frozen]
start = "build/eco1/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates of the old data cones of the offset multiplier's registers, of its
  # clock gate's enable, of planes 1 to 3's stride registers and of
  # reg_rdata[2:1], which drive nothing once those take the new cones (the sweep of the ECO, listed by the ECO stage in
  # eco_removed.txt)
  "_054474_", "_054475_", "_054486_", "_054487_", "_054940_", "_054941_",
  "_054942_", "_054943_", "_054944_", "_055591_", "_055750_", "_055751_",
  "_055752_", "_056057_", "_064143_", "_064145_", "_064146_", "_064147_",
  "_064148_", "_064149_", "_064150_", "_064176_", "_064518_", "_064519_",
  "_065128_", "_065129_", "_071833_", "_072402_", "_072403_", "_072404_",
  "_072405_", "_072469_", "_072470_", "_072471_", "_072472_", "_072473_",
  "_072474_", "_072475_", "_076369_", "_076439_", "_076484_", "_076485_",
  "_076488_", "_076607_", "_076608_", "_076610_", "_076620_", "_076621_",
  "_076622_", "_076623_", "_076624_", "_076625_", "_076626_", "_076627_",
  "_076628_", "_076629_", "_076630_", "_076631_", "_076632_", "_076638_",
  "_076639_", "_076640_", "_076677_", "_076795_", "_076796_", "_076797_",
  "_076798_", "_076799_", "_076800_", "_076801_", "_076802_", "_076803_",
  "_076804_", "_076805_", "_076806_", "_076807_", "_076808_", "_076809_",
  "_076810_", "_076822_", "_076823_", "_076824_", "_076825_", "_076826_",
  "_076827_", "_076828_", "_076829_", "_076832_", "_076833_", "_076834_",
  "_076835_", "_076836_", "_076837_", "_076838_", "_076839_", "_076840_",
  "_076841_", "_076928_", "_076929_", "_076930_", "_076931_", "_076932_",
  "_076933_", "_076934_", "_076935_", "_076936_", "_076937_", "_076938_",
  "_076939_", "_076940_", "_076942_", "_076943_", "_076944_", "_076945_",
  "_076946_", "_076947_", "_076948_", "_076953_", "_076954_", "_076955_",
  "_076956_", "_076957_", "_076958_", "_076997_", "_076998_", "_076999_",
  "_077000_", "_077001_", "_077002_", "_077003_", "_077004_", "_077005_",
  "_077006_", "_077007_", "_077008_", "_077009_", "_077010_", "_077011_",
  "_077012_", "_077013_", "_077014_", "_077019_", "_077020_", "_077021_",
  "_077022_", "_077023_", "_077024_", "_077025_", "_077026_", "_077027_",
  "_077028_", "_077040_", "_077041_", "_077042_", "_077043_", "_077044_",
  "_077045_", "_077046_", "_077047_", "_077049_", "_077050_", "_077051_",
  "_077052_", "_077053_", "_077054_", "_077055_", "_077056_", "_077057_",
  "_077058_", "_077059_", "_077060_", "_077061_", "_077062_", "_077063_",
  "_077064_", "_077065_", "_077066_", "_077069_", "_077070_", "_077071_",
  "_077072_", "_077073_", "_077074_", "_077075_", "_077076_", "_077077_",
  "_077085_", "_077086_", "_077242_", "_077243_", "_077244_", "_077269_",
  "_081730_", "_081731_", "_081733_", "_081736_", "_081737_", "_081738_",
  "_081739_", "_081740_", "_081741_", "_081742_", "_081743_", "_081744_",
  "_081745_", "_081746_", "_081815_", "_081817_", "_081818_", "_081819_",
  "_081820_", "_081821_", "_081822_", "_081848_", "_086587_", "eco1_g60",
  "eco1_g61", "eco1_g62", "eco1_g66", "eco1_g67", "eco1_g68", "eco1_g69",
  "eco1_g70", "eco1_g71", "eco1_g72", "eco1_g73", "eco1_g74", "eco1_g75",
  "eco1_g76", "eco1_g77", "eco1_g81", "eco1_g82", "eco1_g84", "eco1_g85",
  "eco1_g86", "eco1_g87", "eco1_g88", "eco1_g89", "eco1_g90", "eco1_g91",
  "eco1_g92", "eco1_g93", "eco1_g94", "eco1_g95", "eco1_g96", "eco1_g97",
  "rebuffer10319", "rebuffer10322", "rebuffer10323", "rebuffer10324",
  "rebuffer10325", "rebuffer10326", "rebuffer11145", "rebuffer11307",
  "rebuffer11308", "rebuffer11349", "rebuffer12549", "rebuffer13612",
  "rebuffer16013", "rebuffer16026", "rebuffer24752", "rebuffer24785",
  "rebuffer25102", "rebuffer37950", "remap16306", "remap16307", "remap16308",
  "remap16309", "remap16342", "remap16426", "remap16802", "remap16992",
  "remap16993", "remap17015", "remap17017", "remap17020", "remap18590",
  "remap25247", "remap25248",
]
reason = "removed cells of the old cones, as the comment in the list says"

# Targets of the ECO
# No cell of release 1.1 moves. The cones of the patched netlist give 362
# copied gates for 120 changed registers and no new one, and repair may add
# two buffers for each changed register: at most 602 cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 602

# Setup and hold within 10 ps of release 1.1's (+56.2 and +11.1 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.0462
max = 0.0662

[[goal]]
figure = "hold_slack_ns"
min = 0.0011
max = 0.0211

# Faults of release 1.3's patches: the RTL with the race fix taken out fails
# the restart_sweep run, and the RTL with release 1.1's ID fails the runs
# that read ID
[[fault]]
name = "restart_fix_reversed"
patch = "tests/cases/restart_fix_reversed_bad.patch"
build = "make eco2-src"
fails = "bench:run/test=pixel_reset_double_restart_restart_sweep"

[[fault]]
name = "restart_release_1_1_id"
patch = "tests/cases/restart_id_bad.patch"
build = "make eco2-src"
fails = "bench:run/test=registers_underrun"
