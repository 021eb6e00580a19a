TOP ?= build/ieu
LANE ?= build/ieu_lane

# the lane enters as its routed abstract and its timing views
LANE_LEF ?= $(LANE)/views/ieu_lane.lef
LANE_LIB ?= $(LANE)/views/ieu_lane_ss.lib
LANE_FAST_LIB ?= $(LANE)/views/ieu_lane_ff.lib

# The views moved to the lane's netlist read no port better than it. The layout is built on the written views, and
# the ECO and the sign-off time the routed top with the moved ones.
LANE_BOUND = $(LANE)/views/bound
LANE_BOUND_VIEWS = $(addprefix $(LANE_BOUND)/ieu_lane_,ss.lib tt.lib ff.lib)

TOP_SOURCES = rtl/ieu_pkg.sv rtl/ieu_clock_gate.sv rtl/ieu_dispatch.sv rtl/ieu_tag_repeater.sv rtl/ieu_late_bypass.sv \
    rtl/ieu_redirect_pick.sv rtl/ieu_lane.sv rtl/ieu.sv
TOP_SDC = constraints/ieu_1ghz_func.sdc constraints/ieu_shift.sdc
TOP_FLOW = flow/common/procs.tcl flow/common/scan.tcl flow/top/ports.tcl tools/hooks/layout.tcl
# The lane's views enter each stamp by content, not as prerequisites, so that building the top never rebuilds the
# lane; a new lane view reruns every top step, since each one times the lane through them.
LANE_VIEWS_HASH = $(shell sha256sum $(LANE_LEF) $(LANE_LIB) $(LANE_FAST_LIB) | cut -c1-16)

TOP_LAYOUT = TOP_BUILD=$(TOP) LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB=$(abspath $(LANE_LIB)) LANE_FAST_LIB=$(abspath $(LANE_FAST_LIB))
# The ECO also times the lanes' clock on the flat cluster, in sessions of its own, from the lane's netlist and
# extraction and the hand-off constraints.
LANE_FLAT = $(LANE)/final.v $(LANE)/views/ieu_lane.spef
TOP_ECO_LAYOUT = TOP_BUILD=$(TOP) LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB=$(abspath $(LANE_BOUND)/ieu_lane_ss.lib) \
    LANE_FAST_LIB=$(abspath $(LANE_BOUND)/ieu_lane_ff.lib) LANE_NETLIST=$(abspath $(LANE)/final.v) \
    LANE_SPEF=$(abspath $(LANE)/views/ieu_lane.spef) LANE_OFFSET_SDC=$(abspath $(TOP)/6_eco.lanes.sdc) \
    FLAT_SESSION="$(LAYOUT_SESSION)"

.PHONY: synth-top floorplan-top place-top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/3_grid.odb
place-top: $(TOP)/4_place.odb

# synthesis, the lane a black box
$(TOP)/1_synth.stamp: $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	rm -rf $(TOP)/stages
	$(call synthesize,ieu,$(TOP),constraints/ieu_1ghz_func.sdc,$(TOP_SOURCES),blackbox=ieu_lane)
	$(call log_check,$(TOP)/1_synth.log)
	@cat $(TOP)/1_synth.area.rpt

# comb floorplan, lanes placed, pins, rows, taps and scan twins
$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v flow/top/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LANE_VIEWS_HASH))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(TOP_LAYOUT) $(call layout,flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)
	$(call log_check,$(TOP)/2_floorplan.log)
	@cat $(TOP)/2_floorplan.size.rpt

# power grid up to M9, bump landings and their source points
$(TOP)/3_grid.stamp: $(TOP)/2_floorplan.odb flow/top/grid.tcl flow/common/grid.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LANE_VIEWS_HASH))

$(TOP)/3_grid.odb: $(TOP)/3_grid.stamp
	$(TOP_LAYOUT) $(call layout,flow/top/grid.tcl,$(TOP)/3_grid.log)
	$(call log_check,$(TOP)/3_grid.log)

$(TOP)/3_grid.sources.toml: $(TOP)/3_grid.odb

# placement around the fixed lanes, the top's chains, repair at the slow corner
$(TOP)/4_place.stamp: $(TOP)/3_grid.odb flow/top/place.tcl $(TOP_FLOW) $(TOP_SDC) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LANE_VIEWS_HASH))

$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(TOP_LAYOUT) $(call layout,flow/top/place.tcl,$(TOP)/4_place.log)
	$(call log_check,$(TOP)/4_place.log)
	@cat $(TOP)/4_place.wns.rpt $(TOP)/4_place.tns.rpt $(TOP)/4_place.hold.rpt $(TOP)/4_place.area.rpt

$(TOP)/4_place.v $(TOP)/4_place.def $(TOP)/4_place.chains.txt: $(TOP)/4_place.odb

.PHONY: cts-top route-top gds-top signoff-top signoff-top-1ghz report-top-clock

cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/final.def
gds-top: $(TOP)/final.gds

# designed clock trunk to the lanes, the register tree balanced against it, repair in both modes at both corners
$(TOP)/4_cts.stamp: $(TOP)/4_place.odb flow/top/cts.tcl flow/top/clock.tcl $(TOP_FLOW) $(TOP_SDC) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LANE_VIEWS_HASH))

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	rm -f $(TOP)/4_cts.scenes.rpt $(TOP)/4_cts.balance.rpt
	$(TOP_LAYOUT) $(call layout,flow/top/cts.tcl,$(TOP)/4_cts.log)
	$(call log_check,$(TOP)/4_cts.log)
	@$(call log_excerpt,$(TOP)/4_cts.log)
	@cat $(TOP)/4_cts.trunk.rpt $(TOP)/4_cts.balance.rpt $(TOP)/4_cts.scenes.rpt $(TOP)/4_cts.area.rpt $(TOP)/4_cts.vt.rpt

# global and detailed routing on M2 to M7
$(TOP)/5_route.stamp: $(TOP)/4_cts.odb flow/top/route.tcl flow/top/clock.tcl flow/top/routing.tcl flow/common/extract.tcl $(TOP_FLOW) $(TOP_SDC) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LANE_VIEWS_HASH))

$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	rm -f $(TOP)/5_route.scenes.rpt $(TOP)/5_route.balance.rpt
	$(TOP_LAYOUT) $(call layout,flow/top/route.tcl,$(TOP)/5_route.log)
	$(call log_check,$(TOP)/5_route.log)
	@$(call log_excerpt,$(TOP)/5_route.log)
	@cat $(TOP)/5_route.congestion.rpt $(TOP)/5_route.balance.rpt

# an ECO round only where the routed top still misses, timed through the moved lane views
$(TOP)/6_eco.stamp: $(TOP)/5_route.odb flow/top/eco.tcl flow/top/clock.tcl flow/top/routing.tcl flow/common/extract.tcl flow/common/downsize.tcl \
    flow/top/lane_offset.tcl flow/views/handoff_sdc.py constraints/ieu_func.sdc $(TOP_FLOW) $(TOP_SDC) FORCE
	@for view in $(LANE_BOUND_VIEWS) $(LANE_FLAT); do [ -f $$view ] || { echo "top ECO: no $$view (make views-lane)"; exit 1; }; done
	$(call stamp,$(TOOL_VERSIONS) $(LANE_VIEWS_HASH) $(shell cat $(LANE_BOUND_VIEWS) $(LANE_FLAT) 2>/dev/null | sha256sum | cut -c1-16))

$(TOP)/final.def: $(TOP)/6_eco.stamp
	rm -rf $(TOP)/6_eco.scenes.rpt $(TOP)/6_eco.lanes
	python3 flow/views/handoff_sdc.py constraints/ieu_func.sdc $(TOP)/6_eco.lanes.sdc
	$(TOP_ECO_LAYOUT) $(call layout,flow/top/eco.tcl,$(TOP)/6_eco.log)
	$(TOP_ECO_LAYOUT) ECO_FINISH=1 $(call layout,flow/top/eco.tcl,$(TOP)/6_eco.finish.log)
	$(call log_check,$(TOP)/6_eco.log $(TOP)/6_eco.finish.log $(TOP)/6_eco.lanes/offset.*.log)
	@$(call log_excerpt,$(TOP)/6_eco.log $(TOP)/6_eco.finish.log)
	@cat $(TOP)/6_eco.scenes.rpt $(TOP)/6_eco.area.rpt
	@grep -h "^eco: " $(TOP)/6_eco.log $(TOP)/6_eco.finish.log

$(TOP)/final.odb $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.def

# GDS: the routed DEF with the kit's cell layouts and the lane's own GDS; the lane's copies of kit cells are
# dropped in favour of the kit's, which are the same
define merge_top_gds
import sys
import klayout.db as db
tech_file, def_file, out, lefs, cells, blocks = sys.argv[1:4] + [argument.split() for argument in sys.argv[4:7]]
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
library = db.Layout()
for name in cells:
    library.read(name)
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in blocks:
    library.read(name, skip)
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layouts = [library]
layout = db.Layout()
layout.read(def_file, options)
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != layout.top_cell().name]
if missing:
    sys.exit(f"cells without layout: {' '.join(missing[:10])}")
layout.write(out)
endef
export merge_top_gds

$(TOP)/6_gds.stamp: $(TOP)/final.def FORCE
	$(call stamp,$(shell sha256sum $(LANE)/final.gds | cut -c1-16))

$(TOP)/final.gds: $(TOP)/6_gds.stamp
	$(PYTHON_EXE) -c "$$merge_top_gds" $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TOP)/final.def $@ \
	    "$(KIT_LEF) $(abspath $(LANE_LEF))" "$(KIT_GDS)" "$(abspath $(LANE)/final.gds)"

# where the routed top's clock skew lies: the top's registers by module, the lanes' pins and registers
# It reads what the top's last route left and never routes it again.
report-top-clock:
	@test -f $(TOP)/final.odb -a -f $(TOP)/final.spef || { echo "clock report: no routed top in $(TOP)"; exit 1; }
	for corner in ss ff; do \
	  $(TOP_LAYOUT) CLOCK_CORNER=$$corner CLOCK_REPORT=$(TOP)/clock.$$corner.rpt \
	    $(call timing_session,flow/top/clock_report.tcl,$(TOP)/clock.$$corner.log) || { tail -n 15 $(TOP)/clock.$$corner.log; exit 1; }; \
	  cat $(TOP)/clock.$$corner.rpt; \
	done

# the whole sign-off of the routed cluster; its levels check reads the lane's own run
signoff-top: $(if $(SIGNOFF_BUILT),,$(TOP)/final.def $(TOP)/final.gds)
	signoff run signoff/ieu.toml --out build/signoff/ieu-full -j 8 $(SIGNOFF_FLAGS)

# the same layout at the 1.0 GHz grade, on the lane's run of that grade
signoff-top-1ghz: $(if $(SIGNOFF_BUILT),,$(TOP)/final.def $(TOP)/final.gds)
	signoff run signoff/ieu_1ghz.toml --out build/signoff/ieu_1ghz-full -j 8 $(SIGNOFF_FLAGS)

# the lane balance taken apart on the routed top: the gap as the route stage reads it and on the extracted wires
.PHONY: trace-lane-clock
trace-lane-clock:
	@test -f $(TOP)/final.odb -a -f $(TOP)/final.spef || { echo "clock trace: no routed top in $(TOP)"; exit 1; }
	$(TOP_LAYOUT) $(call layout,flow/top/clock_trace.tcl,$(TOP)/clock_trace.log)
	@cat $(TOP)/clock_trace.rpt
