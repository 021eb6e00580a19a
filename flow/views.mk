VIEWS ?= build/views
VIEWS_INPUTS = $(VIEWS)/inputs
VIEWS_WORK = $(VIEWS)/work
CLUSTER_VIEWS = $(VIEWS)/ieu
LANE_HANDOFF = $(VIEWS)/ieu_lane
REPORTS ?= build/reports
VIEWS_CORNERS = ss tt ff
VIEWS_THREADS ?= 4

# The model holds nominal delays, since the timing model writer sets the derates aside. The flat timing derates the
# cluster's own clock tree at the register and again at the reference register that the budgets count from, so the
# model may read up to twice the on-chip variation of the mean insertion delay better, and 5 ps more for slews.
VIEWS_OCV = 0.05
VIEWS_MARGIN_PS = 5

.PHONY: views views-compare views-compare-bad views-abstract-bad views-match-bad reports

# the routed builds, copied once a run: source and name in the copy
VIEWS_COPIES = $(TOP)/final.def:top.def $(TOP)/final.v:top.v $(TOP)/final.gds:top.gds \
    $(TOP)/4_place.chains.txt:top.chains.txt $(LANE)/final.def:lane.def $(LANE)/final.v:lane.v \
    $(LANE)/final.gds:lane.gds $(LANE)/4_cts.chains.txt:lane.chains.txt $(LANE)/views/ieu_lane.lef:lane.lef \
    $(LANE)/views/ieu_lane.spef:lane.spef \
    $(foreach corner,$(VIEWS_CORNERS),$(LANE)/views/ieu_lane_$(corner).lib:lane_$(corner).lib)
VIEWS_LAYOUTS = $(foreach copy,$(VIEWS_COPIES),$(firstword $(subst :, ,$(copy))))
VIEWS_COPY_NAMES = $(foreach copy,$(VIEWS_COPIES),$(lastword $(subst :, ,$(copy))))

CLUSTER_FILES = $(addprefix $(CLUSTER_VIEWS)/,ieu.gds ieu.lef ieu.v ieu.chains.txt ieu_func.sdc ieu_shift.sdc \
    ieu_insertion.txt $(foreach corner,$(VIEWS_CORNERS),ieu_$(corner).lib ieu_$(corner).spef))
LANE_FILES = $(addprefix $(LANE_HANDOFF)/,ieu_lane.gds ieu_lane.lef ieu_lane.v ieu_lane.chains.txt ieu_lane_func.sdc \
    ieu_lane_shift.sdc $(foreach corner,$(VIEWS_CORNERS),ieu_lane_$(corner).lib ieu_lane_$(corner).spef))

views: $(CLUSTER_FILES) $(LANE_FILES)
	@cat $(VIEWS_WORK)/abstract.txt $(CLUSTER_VIEWS)/ieu_insertion.txt
	@echo "views of both levels in $(CLUSTER_VIEWS) and $(LANE_HANDOFF)"

# The builds change under other runs, so every view is made from one copy. A copy that differs from what the stamp
# hashed fails, and so does a GDS older than its DEF or a DEF whose instances are not those of the netlist beside
# it, as while a stage rewrites its final files one after another.
$(VIEWS)/inputs.stamp: $(VIEWS_LAYOUTS) FORCE
	$(call stamp,)

$(VIEWS_INPUTS)/copied: $(VIEWS)/inputs.stamp
	@for level in $(TOP) $(LANE); do [ ! $$level/final.gds -ot $$level/final.def ] || \
	  { echo "views: $$level/final.gds is older than its DEF"; exit 1; }; done
	rm -rf $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_INPUTS)
	@for copy in $(VIEWS_COPIES); do cp $${copy%%:*} $(VIEWS_INPUTS)/$${copy##*:} || exit 1; done
	@cd $(VIEWS_INPUTS) && sha256sum $(VIEWS_COPY_NAMES) | cut -c1-64 > copied.sha256
	@head -n $(words $(VIEWS_COPIES)) $< | cut -c1-64 | cmp -s - $(VIEWS_INPUTS)/copied.sha256 || \
	  { echo "views: a build changed while it was copied, run again"; exit 1; }
	python3 flow/views/match_netlist.py $(VIEWS_INPUTS)/top.def $(VIEWS_INPUTS)/top.v --module ieu
	python3 flow/views/match_netlist.py $(VIEWS_INPUTS)/lane.def $(VIEWS_INPUTS)/lane.v --module ieu_lane
	touch $@

# parasitics of the routed top with the cuts' resistance, the lanes as their abstract
$(VIEWS)/extract.stamp: $(VIEWS)/inputs.stamp flow/common/extract.tcl FORCE
	$(call stamp,)

$(CLUSTER_VIEWS)/ieu.spef: $(VIEWS)/extract.stamp $(VIEWS_INPUTS)/copied
	mkdir -p $(CLUSTER_VIEWS) $(VIEWS_WORK)
	EXTRACT_DEF=$(VIEWS_INPUTS)/top.def EXTRACT_SPEF=$@ EXTRACT_LEFS=$(VIEWS_INPUTS)/lane.lef \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/common/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/extract.log; exit 1; }

# the cluster: neighbours' constraints, abstract, and a timing model and insertion delay at each corner
CLUSTER_SCRIPTS = $(addprefix flow/views/,handoff_sdc.py abstract.tcl abstract_fixup.py model.tcl insertion.tcl)
VIEWS_SESSION = VIEWS_INPUTS=$(VIEWS_INPUTS) VIEWS_DIR=$(CLUSTER_VIEWS) VIEWS_WORK=$(VIEWS_WORK)

$(VIEWS)/cluster.stamp: $(VIEWS)/extract.stamp $(CLUSTER_SCRIPTS) constraints/ieu_func.sdc constraints/ieu_shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(CLUSTER_FILES): private LAYOUT_THREADS = $(VIEWS_THREADS)
$(CLUSTER_FILES) &: $(VIEWS)/cluster.stamp $(CLUSTER_VIEWS)/ieu.spef $(VIEWS_INPUTS)/copied
	python3 flow/views/handoff_sdc.py constraints/ieu_func.sdc $(CLUSTER_VIEWS)/ieu_func.sdc
	python3 flow/views/handoff_sdc.py constraints/ieu_shift.sdc $(CLUSTER_VIEWS)/ieu_shift.sdc
	$(VIEWS_SESSION) $(call layout,flow/views/abstract.tcl,$(VIEWS_WORK)/abstract.log)
	python3 flow/views/abstract_fixup.py $(VIEWS_WORK)/ieu.abstract.lef $(VIEWS_INPUTS)/top.def \
	  $(CLUSTER_VIEWS)/ieu.lef > $(VIEWS_WORK)/abstract.txt || { cat $(VIEWS_WORK)/abstract.txt; exit 1; }
	rm -f $(VIEWS_WORK)/insertion_*.txt
	@for corner in $(VIEWS_CORNERS); do \
	  echo "model and insertion delay at $$corner"; \
	  VIEWS_CORNER=$$corner $(VIEWS_SESSION) $(call layout,flow/views/model.tcl,$(VIEWS_WORK)/model_$$corner.log); \
	  VIEWS_CORNER=$$corner VIEWS_SDC=constraints/ieu_func.sdc $(VIEWS_SESSION) \
	    $(call layout,flow/views/insertion.tcl,$(VIEWS_WORK)/insertion_$$corner.log); \
	done
	$(call log_check,$(VIEWS_WORK)/abstract.log $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/model_$(corner).log))
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/insertion_$(corner).txt) > $(CLUSTER_VIEWS)/ieu_insertion.txt
	cp $(VIEWS_INPUTS)/top.v $(CLUSTER_VIEWS)/ieu.v
	cp $(VIEWS_INPUTS)/top.gds $(CLUSTER_VIEWS)/ieu.gds
	cp $(VIEWS_INPUTS)/top.chains.txt $(CLUSTER_VIEWS)/ieu.chains.txt
	@for corner in $(VIEWS_CORNERS); do ln -sf ieu.spef $(CLUSTER_VIEWS)/ieu_$$corner.spef; done
	touch $(CLUSTER_FILES)

# the lane: the views that the top was built with, and its neighbours' constraints
$(VIEWS)/lane.stamp: $(VIEWS)/inputs.stamp flow/views/handoff_sdc.py constraints/ieu_lane_func.sdc \
    constraints/ieu_lane_shift.sdc FORCE
	$(call stamp,)

$(LANE_FILES) &: $(VIEWS)/lane.stamp $(VIEWS_INPUTS)/copied
	mkdir -p $(LANE_HANDOFF)
	python3 flow/views/handoff_sdc.py constraints/ieu_lane_func.sdc $(LANE_HANDOFF)/ieu_lane_func.sdc
	python3 flow/views/handoff_sdc.py constraints/ieu_lane_shift.sdc $(LANE_HANDOFF)/ieu_lane_shift.sdc
	cp $(VIEWS_INPUTS)/lane.lef $(LANE_HANDOFF)/ieu_lane.lef
	cp $(VIEWS_INPUTS)/lane.v $(LANE_HANDOFF)/ieu_lane.v
	cp $(VIEWS_INPUTS)/lane.gds $(LANE_HANDOFF)/ieu_lane.gds
	cp $(VIEWS_INPUTS)/lane.chains.txt $(LANE_HANDOFF)/ieu_lane.chains.txt
	cp $(VIEWS_INPUTS)/lane.spef $(LANE_HANDOFF)/ieu_lane.spef
	@for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_INPUTS)/lane_$$corner.lib $(LANE_HANDOFF)/ieu_lane_$$corner.lib && \
	  ln -sf ieu_lane.spef $(LANE_HANDOFF)/ieu_lane_$$corner.spef || exit 1; \
	done
	touch $(LANE_FILES)

# The cluster's model in a harness against the project's flat timing, per port group, in both modes at SS and FF. Each flat
# session counts the ports from the reference register that the top's own timing finds.
COMPARE_RUNS = $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner)))
FLAT_VIEWS_INPUTS = FLAT_LANE_NETLIST=$(VIEWS_INPUTS)/lane.v FLAT_TOP_NETLIST=$(VIEWS_INPUTS)/top.v \
    FLAT_TOP_SPEF=$(CLUSTER_VIEWS)/ieu.spef FLAT_LANE_SPEF=$(VIEWS_INPUTS)/lane.spef

$(VIEWS_WORK)/flat_%.txt: $(CLUSTER_FILES) flow/views/flat_groups.tcl flow/views/port_groups.tcl \
    tests/signoff/flat_timing.tcl tests/signoff/port_reference.tcl
	@run=$*; mode=$${run%_*}; corner=$${run#*_}; \
	$(FLAT_VIEWS_INPUTS) FLAT_LANE_LIB=$(VIEWS_INPUTS)/lane_$$corner.lib FLAT_SDC=constraints/ieu_$$mode.sdc \
	  FLAT_CORNER=$$corner FLAT_REFERENCE=$(VIEWS_WORK)/$*.reference \
	  $(call timing_session,tests/signoff/port_reference.tcl,$(VIEWS_WORK)/reference_$*.log) || \
	  { tail -n 15 $(VIEWS_WORK)/reference_$*.log; exit 1; }; \
	$(FLAT_VIEWS_INPUTS) FLAT_SDC=constraints/ieu_$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_REFERENCE=$(VIEWS_WORK)/$*.reference FLAT_REPORT=$(VIEWS_WORK)/flat_$*.rpt VIEWS_GROUPS=$@.new \
	  $(call timing_session,flow/views/flat_groups.tcl,$(VIEWS_WORK)/flat_$*.log) || \
	  { tail -n 15 $(VIEWS_WORK)/flat_$*.log; exit 1; }
	mv $@.new $@

$(VIEWS_WORK)/harness.v: $(VIEWS_INPUTS)/copied flow/views/harness.py
	python3 flow/views/harness.py $(VIEWS_INPUTS)/top.v $@

# $(call harness_groups,MODE,CORNER,MODEL,OUT); a run is MODE_CORNER
run_mode = $(firstword $(subst _, ,$(1)))
run_corner = $(lastword $(subst _, ,$(1)))

harness_groups = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_MODEL=$(3) VIEWS_DIR=$(CLUSTER_VIEWS) \
    VIEWS_HARNESS=$(VIEWS_WORK)/harness.v VIEWS_GROUPS=$(4) \
    $(call timing_session,flow/views/harness_groups.tcl,$(4:.txt=.log)) || { tail -n 15 $(4:.txt=.log); exit 1; }
run_model = $(CLUSTER_VIEWS)/ieu_$(call run_corner,$(1)).lib
harness_run = $(call harness_groups,$(call run_mode,$(1)),$(call run_corner,$(1)),$(call run_model,$(1)),$(VIEWS_WORK)/harness_$(1).txt)

views-compare views-compare-bad $(VIEWS_WORK)/flat_%.txt: private LAYOUT_THREADS = $(VIEWS_THREADS)

views-compare: $(foreach run,$(COMPARE_RUNS),$(VIEWS_WORK)/flat_$(run).txt) $(VIEWS_WORK)/harness.v
	@$(foreach run,$(COMPARE_RUNS),$(call harness_run,$(run));)
	python3 flow/views/compare.py $(foreach run,$(COMPARE_RUNS),--pair $(call run_corner,$(run)) \
	  $(VIEWS_WORK)/flat_$(run).txt $(VIEWS_WORK)/harness_$(run).txt) \
	  --insertion $(CLUSTER_VIEWS)/ieu_insertion.txt --ocv $(VIEWS_OCV) --margin $(VIEWS_MARGIN_PS) --out $(VIEWS)/compare.txt

# the fast model against the slow flat timing must disagree
views-compare-bad: $(VIEWS_WORK)/flat_func_ss.txt $(VIEWS_WORK)/harness.v
	@mkdir -p $(VIEWS_WORK)/bad
	@$(call harness_groups,func,ss,$(CLUSTER_VIEWS)/ieu_ff.lib,$(VIEWS_WORK)/bad/harness_func_ss.txt)
	@python3 flow/views/compare.py --pair ss $(VIEWS_WORK)/flat_func_ss.txt $(VIEWS_WORK)/bad/harness_func_ss.txt \
	  --insertion $(CLUSTER_VIEWS)/ieu_insertion.txt --ocv $(VIEWS_OCV) --margin $(VIEWS_MARGIN_PS) \
	  --out $(VIEWS_WORK)/bad/compare.txt > $(VIEWS_WORK)/bad/compare.log 2>&1; status=$$?; \
	  cat $(VIEWS_WORK)/bad/compare.log; \
	  [ $$status -ne 0 ] && grep -q "^views compare: model and flat DISAGREE" $(VIEWS_WORK)/bad/compare.log

# the lane's abstract is not the cluster's outline
views-abstract-bad: $(VIEWS_INPUTS)/copied
	@mkdir -p $(VIEWS_WORK)/bad
	@python3 flow/views/abstract_fixup.py $(VIEWS_INPUTS)/lane.lef $(VIEWS_INPUTS)/top.def $(VIEWS_WORK)/bad/ieu.lef \
	  > $(VIEWS_WORK)/bad/abstract.log 2>&1; status=$$?; cat $(VIEWS_WORK)/bad/abstract.log; \
	  [ $$status -ne 0 ] && grep -q "is not the die of" $(VIEWS_WORK)/bad/abstract.log

# a DEF against another layout's netlist
views-match-bad: $(VIEWS_INPUTS)/copied
	@mkdir -p $(VIEWS_WORK)/bad
	@python3 flow/views/match_netlist.py $(VIEWS_INPUTS)/lane.def $(VIEWS_INPUTS)/top.v --module ieu \
	  > $(VIEWS_WORK)/bad/match.log 2>&1; status=$$?; cat $(VIEWS_WORK)/bad/match.log; \
	  [ $$status -ne 0 ] && grep -q "are not one layout" $(VIEWS_WORK)/bad/match.log

# timing reports of both levels in both modes at SS and FF, one session each
REPORT_RUNS = $(foreach level,ieu ieu_lane,$(foreach mode,func shift,$(foreach corner,ss ff,$(level)_$(mode)_$(corner))))

$(VIEWS)/reports.stamp: $(VIEWS)/extract.stamp flow/views/reports.tcl $(wildcard constraints/*.sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(REPORTS)/excerpt.txt: private LAYOUT_THREADS = $(VIEWS_THREADS)
$(REPORTS)/excerpt.txt: $(VIEWS)/reports.stamp $(CLUSTER_VIEWS)/ieu.spef $(VIEWS_INPUTS)/copied
	mkdir -p $(REPORTS)/logs
	rm -f $(REPORTS)/*.rpt $(REPORTS)/*.excerpt
	@for corner in ss ff; do for mode in func shift; do \
	  REPORT_LEVEL=ieu REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DEF=$(VIEWS_INPUTS)/top.def \
	    REPORT_SPEF=$(CLUSTER_VIEWS)/ieu.spef REPORT_SDC=constraints/ieu_$$mode.sdc \
	    REPORT_BLOCK_LEF=$(VIEWS_INPUTS)/lane.lef REPORT_BLOCK_LIB=$(VIEWS_INPUTS)/lane_$$corner.lib \
	    REPORT_OUT=$(REPORTS)/ieu_$${mode}_$$corner.rpt \
	    $(call layout,flow/views/reports.tcl,$(REPORTS)/logs/ieu_$${mode}_$$corner.log); \
	  REPORT_LEVEL=ieu_lane REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DEF=$(VIEWS_INPUTS)/lane.def \
	    REPORT_SPEF=$(VIEWS_INPUTS)/lane.spef REPORT_SDC=constraints/ieu_lane_$$mode.sdc \
	    REPORT_OUT=$(REPORTS)/ieu_lane_$${mode}_$$corner.rpt \
	    $(call layout,flow/views/reports.tcl,$(REPORTS)/logs/ieu_lane_$${mode}_$$corner.log); \
	done; done
	$(call log_check,$(foreach run,$(REPORT_RUNS),$(REPORTS)/logs/$(run).log))
	cat $(foreach run,$(REPORT_RUNS),$(REPORTS)/$(run).excerpt) > $@

reports: $(REPORTS)/excerpt.txt
	@cat $<
