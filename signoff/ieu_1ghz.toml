include = ["signoff/ieu_1ghz.limits.toml", "signoff/ieu_power_sources.toml"]
design = "designs/ieu_1ghz.json"

# the top's build folder; a trial build is signed off with -D build=FOLDER
[vars]
build = "build/ieu"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ieu_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ieu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"

[[macro]]
name = "ieu_lane"
lef = "build/ieu_lane/views/ieu_lane.lef"
gds = "build/ieu_lane/final.gds"
lib = { slow = "build/ieu_lane/views/bound/ieu_lane_ss.lib", typical = "build/ieu_lane/views/bound/ieu_lane_tt.lib", fast = "build/ieu_lane/views/bound/ieu_lane_ff.lib" }
# the lane's run of this grade, never the other grade's
report = "build/signoff/ieu_lane_1ghz/report.json"

# Each lane is counted at the power that the busiest lane of the flat analysis draws at the 1.0 GHz workload,
# rounded up, because the default takes a lane's power from a run on this very GDS and without one counts none. The
# IR check fails where any lane of the flat analysis draws more. On the layouts of run 038 the busiest was
# u_lane4 at 10.332 mW, where the lane's own run gave 10.060 mW.
[power]
macro_mw.ieu_lane = 10.4

# the bump landing points that the grid step writes
[[rebuilt]]
committed = "signoff/ieu_power_sources.toml"
built = "$build/3_grid.sources.toml"
