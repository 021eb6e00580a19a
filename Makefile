# the workload's recording, which the lane's layout stages read
ACTIVITY ?= build/activity
ACTIVITY_VCD = $(ACTIVITY)/workload.vcd

include tools/tools.mk
include flow/top/top.mk
include tests/signoff/checks.mk
include flow/views.mk
include flow/clock.mk

LANE ?= build/ieu_lane
IQ_DEPTH ?=
LANE_PARAMS = $(if $(IQ_DEPTH),IQ_DEPTH=$(IQ_DEPTH))

LANE_SOURCES = rtl/ieu_pkg.sv rtl/ieu_clock_gate.sv $(sort $(wildcard rtl/ieu_queue_*.sv)) rtl/ieu_issue_queue.sv \
    rtl/ieu_operand_stage.sv rtl/ieu_alu.sv rtl/ieu_result_driver.sv rtl/ieu_lane.sv
LANE_SDC = constraints/ieu_lane_1ghz_func.sdc constraints/ieu_lane_shift.sdc
COMMON_FLOW = flow/common/procs.tcl flow/common/grid.tcl flow/common/scan.tcl tools/hooks/layout.tcl
CLUSTER_RTL = tb/models/ICGx1_ASAP7_75t_L.sv $(LANE_SOURCES) $(filter-out $(LANE_SOURCES),$(TOP_SOURCES))

# The sustained workload of the locked testbench on the RTL, recorded at the cluster's top level and at lane 0's
# ports, whose recording the lane's layout stages weigh as power.
LANE_ACTIVITY = ACTIVITY_VCD=$(abspath $(ACTIVITY_VCD)) ACTIVITY_SCOPE=activity_tb/bench/dut/u_lane0

$(ACTIVITY_VCD): $(CLUSTER_RTL) tb/ieu_tb.sv tests/cases/workload.vec
	mkdir -p $(ACTIVITY)
	printf '%s\n' 'module activity_tb;' '  ieu_tb bench ();' '  initial begin' \
	  '    $$dumpfile("$(abspath $@).new");' '    $$dumpvars(1, activity_tb.bench.dut);' \
	  '    $$dumpvars(1, activity_tb.bench.dut.u_lane0);' '  end' 'endmodule' > $(ACTIVITY)/activity_tb.sv
	printf '%s\n' $(abspath $(CLUSTER_RTL) tb/ieu_tb.sv $(ACTIVITY)/activity_tb.sv) > $(ACTIVITY)/files.f
	$(subst {files},$(ACTIVITY)/files.f,$(subst {top},activity_tb,$(RTL_SIMULATOR))) +test=workload +period_ns=1.000 \
	  > $(ACTIVITY)/run.log 2>&1 || { tail -n 20 $(ACTIVITY)/run.log; exit 1; }
	grep -q "^BENCH PASS" $(ACTIVITY)/run.log || { echo "activity: the workload did not pass"; exit 1; }
	mv $@.new $@

.DELETE_ON_ERROR:
.PHONY: all synth-lane floorplan-lane place-lane equivalence-lane check-floorplan check-floorplan-bad check-top-floorplan check-top-routed check-top-floorplan-bad clean FORCE

all: place-lane equivalence-lane check-floorplan

synth-lane: $(LANE)/1_synth.v
floorplan-lane: $(LANE)/2_floorplan.odb
place-lane: $(LANE)/3_place.odb
equivalence-lane: $(LANE)/eq/passed

# a stamp holds the hash of a step's inputs and changes only when their content does
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(LANE)/1_synth.stamp: $(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(LANE_PARAMS) $(TOOL_VERSIONS))

$(LANE)/1_synth.v: $(LANE)/1_synth.stamp
	rm -rf $(LANE)/stages
	$(call synthesize,ieu_lane,$(LANE),constraints/ieu_lane_1ghz_func.sdc,$(LANE_SOURCES),$(addprefix param=,$(LANE_PARAMS)))
	$(call log_check,$(LANE)/1_synth.log)
	@$(call log_excerpt,$(LANE)/1_synth.log)
	@cat $(LANE)/1_synth.vt.rpt

# floorplan, pins, grid and scan twins
$(LANE)/2_floorplan.stamp: $(LANE)/1_synth.v flow/lane/floorplan.tcl $(COMMON_FLOW) $(LANE_SDC) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.stamp
	LANE_BUILD=$(LANE) $(call layout,flow/lane/floorplan.tcl,$(LANE)/2_floorplan.log)
	$(call log_check,$(LANE)/2_floorplan.log)

# placement, scan chains and repair
$(LANE)/3_place.stamp: $(LANE)/2_floorplan.odb flow/lane/place.tcl flow/lane/modes.tcl $(COMMON_FLOW) $(LANE_SDC) $(ACTIVITY_VCD) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(LANE)/3_place.odb: $(LANE)/3_place.stamp
	LANE_BUILD=$(LANE) $(LANE_ACTIVITY) $(call layout,flow/lane/place.tcl,$(LANE)/3_place.log)
	LANE_BUILD=$(LANE) LANE_MODE=shift $(call layout,flow/lane/modes.tcl,$(LANE)/3_place.shift.log)
	$(call log_check,$(LANE)/3_place.log $(LANE)/3_place.shift.log)
	@$(call log_excerpt,$(LANE)/3_place.log)
	@cat $(LANE)/3_place.wns.rpt $(LANE)/3_place.tns.rpt $(LANE)/3_place.hold.rpt $(LANE)/3_place.area.rpt $(LANE)/3_place.vt.rpt

$(LANE)/3_place.v $(LANE)/3_place.def: $(LANE)/3_place.odb

# the placed netlist against the RTL, scan held off
$(LANE)/eq.stamp: $(LANE)/3_place.odb $(LANE_SOURCES) $(wildcard tools/equivalence/*) FORCE
	$(call stamp,$(LANE_PARAMS) $(TOOL_VERSIONS))

$(LANE)/eq/passed: $(LANE)/eq.stamp
	$(call prove,ieu_lane,$(LANE)/eq,$(LANE)/3_place.v,$(LANE)/stages,$(LANE_SOURCES),$(LANE_PARAMS))
	touch $@

check-floorplan: $(LANE)/3_place.def
	python3 tests/check_floorplan.py $(LANE)/3_place.def $(LANE)/3_place.chains.txt flow/lane

check-top-floorplan: $(TOP)/2_floorplan.odb
	python3 tests/check_top_floorplan.py $(TOP)/2_floorplan.def $(LANE_LEF)

# the same on the routed top, with the cell density of its own rows
check-top-routed: $(TOP)/final.def
	python3 tests/check_top_floorplan.py $(TOP)/final.def $(LANE_LEF)

check-top-floorplan-bad:
	! python3 tests/check_top_floorplan.py tests/cases/top_floorplan_bad.def $(LANE_LEF)

check-floorplan-bad:
	! python3 tests/check_floorplan.py tests/cases/floorplan_bad.def tests/cases/floorplan_bad.chains.txt flow/lane

clean:
	rm -rf $(LANE)

.PHONY: cts-lane route-lane gds-lane views-lane signoff-lane signoff-lane-1ghz compare-lane-views compare-lane-views-bad

cts-lane: $(LANE)/4_cts.odb
route-lane: $(LANE)/final.def
gds-lane: $(LANE)/final.gds
views-lane: $(LANE)/views/ieu_lane.lef $(LANE_BOUND_VIEWS)

LANE_VIEWS = $(addprefix $(LANE)/views/ieu_lane_,ss.lib tt.lib ff.lib)
COMPARE = $(LANE)/views/compare

# clock tree from the lane's clock pin, repair in both modes at both corners
$(LANE)/4_cts.stamp: $(LANE)/3_place.odb flow/lane/cts.tcl $(COMMON_FLOW) $(LANE_SDC) $(ACTIVITY_VCD) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(LANE)/4_cts.odb: $(LANE)/4_cts.stamp
	rm -f $(LANE)/4_cts.scenes.rpt
	LANE_BUILD=$(LANE) $(LANE_ACTIVITY) $(call layout,flow/lane/cts.tcl,$(LANE)/4_cts.log)
	$(call log_check,$(LANE)/4_cts.log)
	@$(call log_excerpt,$(LANE)/4_cts.log)
	@cat $(LANE)/4_cts.clock.rpt $(LANE)/4_cts.scenes.rpt $(LANE)/4_cts.area.rpt $(LANE)/4_cts.vt.rpt

$(LANE)/4_cts.chains.txt: $(LANE)/4_cts.odb

$(LANE)/5_route.stamp: $(LANE)/4_cts.odb flow/lane/route.tcl flow/lane/eco.tcl flow/lane/recover.tcl \
    flow/lane/recover_finish.tcl flow/common/downsize.tcl $(COMMON_FLOW) $(LANE_SDC) $(ACTIVITY_VCD) FORCE
	$(call stamp,$(TOOL_VERSIONS))

# global and detailed routing, an ECO only where the routed lane still has violations, then the power recovery
$(LANE)/final.def: $(LANE)/5_route.stamp
	rm -f $(LANE)/5_route.scenes.rpt $(LANE)/6_eco.scenes.rpt $(LANE)/7_recover.scenes.rpt
	LANE_BUILD=$(LANE) $(LANE_ACTIVITY) $(call layout,flow/lane/route.tcl,$(LANE)/5_route.log)
	LANE_BUILD=$(LANE) $(call layout,flow/lane/eco.tcl,$(LANE)/6_eco.log)
	LANE_BUILD=$(LANE) $(call layout,flow/lane/recover.tcl,$(LANE)/7_recover.log)
	LANE_BUILD=$(LANE) $(call layout,flow/lane/recover_finish.tcl,$(LANE)/7_recover.finish.log)
	$(call log_check,$(LANE)/5_route.log $(LANE)/6_eco.log $(LANE)/7_recover.log $(LANE)/7_recover.finish.log)
	@$(call log_excerpt,$(LANE)/5_route.log $(LANE)/6_eco.log $(LANE)/7_recover.log)
	@cat $(LANE)/5_route.congestion.rpt $(LANE)/5_route.scenes.rpt $(LANE)/5_route.area.rpt $(LANE)/7_recover.rpt
	@grep -h "^eco: \|^recover: " $(LANE)/6_eco.log $(LANE)/7_recover.log

$(LANE)/final.odb $(LANE)/final.v: $(LANE)/final.def

# GDS: the routed DEF with the kit's cell layouts, through the platform's layer map
define merge_gds
import sys
import klayout.db as db
tech_file, def_file, out, lefs, cells = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(), sys.argv[5].split()
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
library = db.Layout()
for name in cells:
    library.read(name)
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
export merge_gds

KIT_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef)
KIT_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(LANE)/final.gds: $(LANE)/final.def
	$(PYTHON_EXE) -c "$$merge_gds" $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $< $@ "$(KIT_LEF)" "$(KIT_GDS)"

# abstract and timing views for the top, one corner a session
# from the extraction with the cuts' resistance, which the top's ECO and the flat timing read too
$(LANE)/views/ieu_lane.lef $(LANE_VIEWS) $(LANE)/views/ieu_lane.spef &: $(LANE)/final.def flow/lane/views.tcl \
    flow/common/extract.tcl constraints/ieu_lane_1ghz_func.sdc
	mkdir -p $(LANE)/views
	EXTRACT_DEF=$(LANE)/final.def EXTRACT_SPEF=$(LANE)/views/ieu_lane.spef EXTRACT_LEFS= \
	    openroad -no_splash -no_init -threads $(LAYOUT_THREADS) -exit flow/common/extract.tcl > $(LANE)/views/extract.log 2>&1 \
	    || { tail -n 20 $(LANE)/views/extract.log; exit 1; }
	LANE_BUILD=$(LANE) LANE_CORNER=ss $(call layout,flow/lane/views.tcl,$(LANE)/views/ss.log)
	LANE_BUILD=$(LANE) LANE_CORNER=tt $(call layout,flow/lane/views.tcl,$(LANE)/views/tt.log)
	LANE_BUILD=$(LANE) LANE_CORNER=ff $(call layout,flow/lane/views.tcl,$(LANE)/views/ff.log)
	$(call log_check,$(LANE)/views/ss.log $(LANE)/views/tt.log $(LANE)/views/ff.log)

# The lane's views against its routed netlist on the same wires and constraints, port by port at each corner. Each
# view is then shifted so that it reads no port better than the netlist, and the top's ECO and sign-off take it.
LANE_COMPARE = COMPARE_VIEWS=$(abspath $(LANE)/views) COMPARE_WRAPPER=$(COMPARE)/wrapper.v

$(COMPARE)/wrapper.v: $(LANE)/final.v flow/lane/compare_views.py
	mkdir -p $(COMPARE)
	python3 flow/lane/compare_views.py wrapper $< $@

# a run is MODE_CORNER
LANE_COMPARE_RUNS = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))

$(COMPARE)/slack.%.netlist: $(LANE)/views/ieu_lane.lef flow/lane/compare_views.tcl flow/views/port_groups.tcl
	mkdir -p $(COMPARE)
	run=$*; $(LANE_COMPARE) COMPARE_MODE=$${run%_*} COMPARE_CORNER=$${run#*_} COMPARE_SIDE=netlist \
	  COMPARE_DB=$(abspath $(LANE)/final.odb) COMPARE_OUT=$@ \
	  $(call timing_session,flow/lane/compare_views.tcl,$(COMPARE)/$*.netlist.log) || \
	  { tail -n 15 $(COMPARE)/$*.netlist.log; rm -f $@; exit 1; }

# $(call lane_view_slacks,RUN,LIB,OUT): the view as a black box, budgets moved by the netlist's mean arrival
lane_view_slacks = run=$(1); mean=$$(sed -n 's/^compare mean_arrival //p' $(COMPARE)/$(1).netlist.log); \
    [ -n "$$mean" ] || { echo "compare: no mean arrival in $(1)"; exit 1; }; \
    $(LANE_COMPARE) COMPARE_MODE=$${run%_*} COMPARE_CORNER=$${run\#*_} COMPARE_SIDE=view COMPARE_LIB=$(2) \
      COMPARE_MEAN=$$mean COMPARE_OUT=$(3) \
      $(call timing_session,flow/lane/compare_views.tcl,$(3).log) || { tail -n 15 $(3).log; rm -f $(3); exit 1; }

.SECONDEXPANSION:
$(COMPARE)/slack.%.written: $(LANE)/views/ieu_lane_$$(lastword $$(subst _, ,$$*)).lib $(COMPARE)/slack.%.netlist \
    $(COMPARE)/wrapper.v
	$(call lane_view_slacks,$*,$<,$@)

$(LANE_BOUND)/ieu_lane_%.lib: $(LANE)/views/ieu_lane_%.lib flow/views/bound_model.py \
    $$(foreach mode,func shift,$(COMPARE)/slack.$$(mode)_$$*.netlist $(COMPARE)/slack.$$(mode)_$$*.written)
	mkdir -p $(LANE_BOUND)
	python3 flow/views/bound_model.py $< $@.new \
	  $(foreach mode,func shift,--pair $(COMPARE)/slack.$(mode)_$*.netlist.pins $(COMPARE)/slack.$(mode)_$*.written.pins) \
	  --margin $(VIEWS_MARGIN_PS) --derate $(VIEWS_DERATES) --report $(COMPARE)/bound_$*.txt
	mv $@.new $@

$(COMPARE)/slack.%.bound: $(LANE_BOUND)/ieu_lane_$$(lastword $$(subst _, ,$$*)).lib $(COMPARE)/slack.%.netlist \
    $(COMPARE)/wrapper.v
	$(call lane_view_slacks,$*,$<,$@)

.PRECIOUS: $(COMPARE)/slack.%.netlist $(COMPARE)/slack.%.written $(COMPARE)/slack.%.bound

compare-lane-views: $(foreach run,$(LANE_COMPARE_RUNS),$(COMPARE)/slack.$(run).netlist $(COMPARE)/slack.$(run).bound)
	python3 flow/lane/compare_views.py table $(COMPARE)/slack bound $(VIEWS_BOUND_PS) $(LANE_COMPARE_RUNS) \
	  > $(COMPARE)/table.txt; status=$$?; cat $(COMPARE)/table.txt; exit $$status

# the views as the writer left them, which the top was built with, must fail
compare-lane-views-bad: $(foreach run,$(LANE_COMPARE_RUNS),$(COMPARE)/slack.$(run).netlist $(COMPARE)/slack.$(run).written)
	@python3 flow/lane/compare_views.py table $(COMPARE)/slack written $(VIEWS_BOUND_PS) $(LANE_COMPARE_RUNS) \
	  > $(COMPARE)/table.written.txt; status=$$?; cat $(COMPARE)/table.written.txt; \
	  [ $$status -ne 0 ] && grep -q "^lane views: the view reads .* better than the netlist" $(COMPARE)/table.written.txt

# the whole sign-off of the routed lane; SIGNOFF_FLAGS=--release for the release bars, --record to renew the figures
SIGNOFF_FLAGS ?=
# SIGNOFF_BUILT=1 takes the builds as they are, for sign-offs that run side by side
SIGNOFF_BUILT ?=
signoff-lane: $(if $(SIGNOFF_BUILT),,$(LANE)/final.def $(LANE)/final.gds)
	signoff run signoff/ieu_lane.toml --out build/signoff/ieu_lane -j 8 $(SIGNOFF_FLAGS)

# the same layout at the 1.0 GHz grade
signoff-lane-1ghz: $(if $(SIGNOFF_BUILT),,$(LANE)/final.def $(LANE)/final.gds)
	signoff run signoff/ieu_lane_1ghz.toml --out build/signoff/ieu_lane_1ghz -j 8 $(SIGNOFF_FLAGS)

# the lane clock rule of the interface, which the ports never show: the bench with a probe in each lane's clock
# gate, on the RTL and on two faulty copies that keep a lane clocked while it is disabled and empty
.PHONY: check-lane-clock check-lane-clock-bad
check-lane-clock:
	python3 tests/lane_clock.py --work build/checks/lane_clock/rtl

check-lane-clock-bad:
	@mkdir -p build/checks
	@for mutant in gate_test_enable busy_credit; do \
	  python3 tests/lane_clock.py --work build/checks/lane_clock/$$mutant --mutant $$mutant \
	    > build/checks/lane_clock.$$mutant.log 2>&1; status=$$?; cat build/checks/lane_clock.$$mutant.log; \
	  [ $$status -ne 0 ] && grep -q "clock ran while the lane is disabled and empty" build/checks/lane_clock.$$mutant.log || exit 1; \
	done

# Every flush-index copy is clocked in flush cycles only: a probe counts each copy's gated clock edges in the locked
# bench's runs, with and without flushes. The failing twin holds the redirect pick's flush gate open.
.PHONY: check-flush-clock check-flush-clock-bad
check-flush-clock:
	python3 tests/flush_clock.py --work build/checks/flush_clock/rtl

check-flush-clock-bad:
	@mkdir -p build/checks
	@python3 tests/flush_clock.py --work build/checks/flush_clock/flush_gate_open --mutant flush_gate_open \
	  > build/checks/flush_clock.flush_gate_open.log 2>&1; status=$$?; cat build/checks/flush_clock.flush_gate_open.log; \
	  [ $$status -ne 0 ] && grep -q "clocked outside a flush cycle" build/checks/flush_clock.flush_gate_open.log

# The ROB-age functions of the package against the specification's definitions by subtraction, over every pair of
# indices. The failing twin drops the borrow of the flush compare, as a surviving mutant of the sign-off did.
.PHONY: check-rob-compare check-rob-compare-bad
UNIT_CHECKS = build/checks/unit
rob_compare = mkdir -p $(UNIT_CHECKS)/$(1) && printf '%s\n' $(abspath $(2) tests/unit/rob_compare_tb.sv) > $(UNIT_CHECKS)/$(1)/files.f && \
    (cd $(UNIT_CHECKS)/$(1) && $(subst {files},files.f,$(subst {top},rob_compare_tb,$(RTL_SIMULATOR))) > run.log 2>&1)

check-rob-compare:
	@$(call rob_compare,rob,rtl/ieu_pkg.sv); status=$$?; grep "^ROB COMPARE" $(UNIT_CHECKS)/rob/run.log; \
	  [ $$status -eq 0 ] && grep -q "^ROB COMPARE PASS" $(UNIT_CHECKS)/rob/run.log

check-rob-compare-bad:
	@mkdir -p $(UNIT_CHECKS)/rob_bad
	@sed 's/(equal_above & ~rob\[i\] & flush\[i\])/(equal_above \& 1'"'"'b0 \& flush[i])/' rtl/ieu_pkg.sv > $(UNIT_CHECKS)/rob_bad/ieu_pkg.sv
	@! cmp -s rtl/ieu_pkg.sv $(UNIT_CHECKS)/rob_bad/ieu_pkg.sv || { echo "rob compare: no fault planted"; exit 1; }
	@$(call rob_compare,rob_bad,$(UNIT_CHECKS)/rob_bad/ieu_pkg.sv); status=$$?; grep "ROB COMPARE" $(UNIT_CHECKS)/rob_bad/run.log; \
	  [ $$status -ne 0 ] && grep -q "ROB COMPARE FAIL" $(UNIT_CHECKS)/rob_bad/run.log

# A lone op on each dispatch slot after idle cycles, with its source announced only in its dispatch cycle, must
# complete with the right result (design review R5). The failing twin loads the dispatch copies' registered copy of
# the repeater outputs with slot 0 alone.
.PHONY: check-lone-dispatch check-lone-dispatch-bad
lone_dispatch = mkdir -p $(UNIT_CHECKS)/$(1) && printf '%s\n' $(abspath $(2) tests/unit/lone_dispatch_tb.sv) > $(UNIT_CHECKS)/$(1)/files.f && \
    (cd $(UNIT_CHECKS)/$(1) && $(subst {files},files.f,$(subst {top},lone_dispatch_tb,$(RTL_SIMULATOR))) > run.log 2>&1)

check-lone-dispatch:
	@$(call lone_dispatch,lone,$(CLUSTER_RTL)); status=$$?; grep "^lone dispatch\|LONE DISPATCH" $(UNIT_CHECKS)/lone/run.log; \
	  [ $$status -eq 0 ] && grep -q "^LONE DISPATCH PASS" $(UNIT_CHECKS)/lone/run.log

check-lone-dispatch-bad:
	@mkdir -p $(UNIT_CHECKS)/lone_bad
	@sed 's/\.enable(|slot_load)/.enable(slot_load[0])/' rtl/ieu_dispatch.sv > $(UNIT_CHECKS)/lone_bad/ieu_dispatch.sv
	@! cmp -s rtl/ieu_dispatch.sv $(UNIT_CHECKS)/lone_bad/ieu_dispatch.sv || { echo "lone dispatch: no fault planted"; exit 1; }
	@$(call lone_dispatch,lone_bad,$(filter-out rtl/ieu_dispatch.sv,$(CLUSTER_RTL)) $(UNIT_CHECKS)/lone_bad/ieu_dispatch.sv); status=$$?; \
	  grep "^lone dispatch\|LONE DISPATCH" $(UNIT_CHECKS)/lone_bad/run.log; \
	  [ $$status -ne 0 ] && grep -q "LONE DISPATCH FAIL" $(UNIT_CHECKS)/lone_bad/run.log

# The cluster's RTL against release 2.0's (commit RELEASED_RTL, from the repository's history), co-simulated from
# reset with the same random stimulus: every output port equal in every cycle. It covers the claim that an RTL change
# keeps every port's cycle behaviour. The failing twin compares a copy whose dispatch copies load the registered copy
# of the repeater outputs with slot 0 alone.
.PHONY: check-release-compare check-release-compare-bad
RELEASED_RTL ?= ab25e0e
COMPARE_CYCLES ?= 200000
released_rtl = rm -rf $(1) && mkdir -p $(1) && \
    git cat-file -e $(RELEASED_RTL)^{commit} && \
    for file in $(CLUSTER_RTL); do \
      case $$file in rtl/*) git show $(RELEASED_RTL):$$file | sed 's/\bieu/rel_ieu/g' > $(1)/rel_$$(basename $$file) || exit 1;; esac; \
    done
release_compare = mkdir -p $(UNIT_CHECKS)/$(1) && \
    printf '%s\n' +define+COMPARE_CYCLES=$(COMPARE_CYCLES) $(abspath $(2)) \
      $$(for file in $(CLUSTER_RTL); do case $$file in rtl/*) echo $(abspath $(UNIT_CHECKS)/released)/rel_$$(basename $$file);; esac; done) \
      $(abspath tests/unit/release_compare_tb.sv) > $(UNIT_CHECKS)/$(1)/files.f && \
    (cd $(UNIT_CHECKS)/$(1) && $(subst {files},files.f,$(subst {top},release_compare_tb,$(RTL_SIMULATOR))) > run.log 2>&1)

check-release-compare:
	@$(call released_rtl,$(UNIT_CHECKS)/released) || { echo "release compare: no RTL of $(RELEASED_RTL)"; exit 1; }
	@$(call release_compare,compare,$(CLUSTER_RTL)); status=$$?; grep "release compare\|RELEASE COMPARE" $(UNIT_CHECKS)/compare/run.log; \
	  [ $$status -eq 0 ] && grep -q "^RELEASE COMPARE PASS" $(UNIT_CHECKS)/compare/run.log

check-release-compare-bad:
	@$(call released_rtl,$(UNIT_CHECKS)/released) || { echo "release compare: no RTL of $(RELEASED_RTL)"; exit 1; }
	@mkdir -p $(UNIT_CHECKS)/compare_bad
	@sed 's/\.enable(|slot_load)/.enable(slot_load[0])/' rtl/ieu_dispatch.sv > $(UNIT_CHECKS)/compare_bad/ieu_dispatch.sv
	@! cmp -s rtl/ieu_dispatch.sv $(UNIT_CHECKS)/compare_bad/ieu_dispatch.sv || { echo "release compare: no fault planted"; exit 1; }
	@$(call release_compare,compare_bad,$(filter-out rtl/ieu_dispatch.sv,$(CLUSTER_RTL)) $(UNIT_CHECKS)/compare_bad/ieu_dispatch.sv); status=$$?; \
	  grep "release compare\|RELEASE COMPARE" $(UNIT_CHECKS)/compare_bad/run.log; \
	  [ $$status -ne 0 ] && grep -q "RELEASE COMPARE FAIL" $(UNIT_CHECKS)/compare_bad/run.log

# the small pictures of the routed layouts that the README shows
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final.def PICTURE_LEFS="$(abspath $(LANE_LEF))" PICTURE_RESOLUTION=0.83 \
	  PICTURE_OUT=doc/images/ieu.png openroad -no_splash -exit flow/common/picture.tcl > build/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE)/final.def PICTURE_RESOLUTION=0.245 PICTURE_OUT=doc/images/ieu_lane.png \
	  openroad -no_splash -exit flow/common/picture.tcl >> build/picture.log 2>&1

# every check of a landing
.PHONY: check
check:
	bash tests/run_checks.sh

# Every level from a clean checkout to GDS, the sign-off of each at both grades, the project's own checks, and the
# hand-off views and reports. Steps that share no build run side by side, each with its log in build/signoff-steps;
# the IR check reads both grades' sign-off runs, so the own checks come last.
SIGNOFF_STEPS = build/signoff-steps
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_STEPS); rm -f $(SIGNOFF_STEPS)/*.log $(SIGNOFF_STEPS)/failed
	@$(MAKE) --no-print-directory gds-lane views-lane || { echo "sign-off failed: the lane's build"; exit 1; }
	@for group in "signoff-lane signoff-lane-1ghz" "compare-lane-views compare-lane-views-bad" "gds-top"; do \
	  ( for target in $$group; do \
	      $(MAKE) --no-print-directory SIGNOFF_BUILT=1 $$target > $(SIGNOFF_STEPS)/$$target.log 2>&1 || \
	        echo $$target >> $(SIGNOFF_STEPS)/failed; \
	    done ) & \
	done; wait; \
	for target in signoff-lane signoff-lane-1ghz compare-lane-views compare-lane-views-bad gds-top; do \
	  echo "== $$target"; tail -n 25 $(SIGNOFF_STEPS)/$$target.log; done
	@for group in "signoff-top" "signoff-top-1ghz" \
	    "check-top-routed views views-compare views-compare-bad views-abstract-bad views-match-bad cluster-clock cluster-clock-bad reports"; do \
	  ( for target in $$group; do \
	      $(MAKE) --no-print-directory SIGNOFF_BUILT=1 $$target > $(SIGNOFF_STEPS)/$$target.log 2>&1 || \
	        echo $$target >> $(SIGNOFF_STEPS)/failed; \
	    done ) & \
	done; wait; \
	for target in signoff-top signoff-top-1ghz check-top-routed views views-compare views-compare-bad views-abstract-bad \
	    views-match-bad cluster-clock cluster-clock-bad reports; do \
	  echo "== $$target"; tail -n 25 $(SIGNOFF_STEPS)/$$target.log; done
	@$(MAKE) --no-print-directory own-checks > $(SIGNOFF_STEPS)/own-checks.log 2>&1 || echo own-checks >> $(SIGNOFF_STEPS)/failed; \
	  echo "== own-checks"; grep -h "^== \|PASS\|FAIL\|FIGURE\|^flat \|own checks" $(SIGNOFF_STEPS)/own-checks.log
	@if [ -s $(SIGNOFF_STEPS)/failed ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(SIGNOFF_STEPS)/failed)"; exit 1; fi; \
	  echo "sign-off: every step passed"
