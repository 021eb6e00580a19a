VIEWS ?= build/views
VIEWS_INPUTS = $(VIEWS)/inputs
VIEWS_WORK = $(VIEWS)/work
CLUSTER_VIEWS = $(VIEWS)/ieu
LANE_HANDOFF = $(VIEWS)/ieu_lane
REPORTS ?= build/reports
VIEWS_CORNERS = ss tt ff
VIEWS_THREADS ?= 4

# The model writer puts the cluster's own on-chip variation into the check arcs and leaves the delay arcs nominal
# for the user's derates, which are the hand-off constraints' own. Each arc is then moved by what the flat timing
# shows at its port, so that the model reads no port better than the flat timing less VIEWS_MARGIN_PS.
VIEWS_DERATES = 0.95 1.05
VIEWS_MARGIN_PS = 0.5
VIEWS_BOUND_PS = 1

.PHONY: views views-compare views-compare-bad views-abstract-bad views-match-bad reports

# the routed builds, copied once a run: source and name in the copy
VIEWS_COPIES = $(TOP)/final.def:top.def $(TOP)/final.v:top.v $(TOP)/final.gds:top.gds \
    $(TOP)/4_place.chains.txt:top.chains.txt $(LANE)/final.def:lane.def $(LANE)/final.v:lane.v \
    $(LANE)/final.gds:lane.gds $(LANE)/4_cts.chains.txt:lane.chains.txt $(LANE)/views/ieu_lane.lef:lane.lef \
    $(LANE)/views/ieu_lane.spef:lane.spef \
    $(foreach corner,$(VIEWS_CORNERS),$(LANE)/views/bound/ieu_lane_$(corner).lib:lane_$(corner).lib)
VIEWS_LAYOUTS = $(foreach copy,$(VIEWS_COPIES),$(firstword $(subst :, ,$(copy))))
VIEWS_COPY_NAMES = $(foreach copy,$(VIEWS_COPIES),$(lastword $(subst :, ,$(copy))))

CLUSTER_BASE = $(addprefix $(CLUSTER_VIEWS)/,ieu.gds ieu.lef ieu.v ieu.chains.txt ieu_func.sdc ieu_1ghz_func.sdc ieu_shift.sdc \
    ieu_insertion.txt $(foreach corner,$(VIEWS_CORNERS),ieu_$(corner).spef)) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ieu_$(corner).written.lib)
CLUSTER_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(CLUSTER_VIEWS)/ieu_$(corner).lib)
CLUSTER_FILES = $(CLUSTER_BASE) $(CLUSTER_MODELS)
LANE_FILES = $(addprefix $(LANE_HANDOFF)/,ieu_lane.gds ieu_lane.lef ieu_lane.v ieu_lane.chains.txt ieu_lane_func.sdc \
    ieu_lane_1ghz_func.sdc ieu_lane_shift.sdc $(foreach corner,$(VIEWS_CORNERS),ieu_lane_$(corner).lib ieu_lane_$(corner).spef))

views: $(CLUSTER_FILES) $(LANE_FILES)
	@cat $(VIEWS_WORK)/abstract.txt $(CLUSTER_VIEWS)/ieu_insertion.txt
	@echo "views of both levels in $(CLUSTER_VIEWS) and $(LANE_HANDOFF)"

# The builds change under other runs, so every view is made from one copy. A copy that differs from what the stamp
# hashed fails, and so does a GDS older than the DEF it was made from or a DEF whose instances are not those of the
# netlist beside it, as while a stage rewrites its final files one after another.
$(VIEWS)/inputs.stamp: $(VIEWS_LAYOUTS) FORCE
	$(call stamp,)

$(VIEWS_INPUTS)/copied: $(VIEWS)/inputs.stamp
	@for source in $(TOP)/6_gds.stamp $(LANE)/final.def; do [ ! $$(dirname $$source)/final.gds -ot $$source ] || \
	  { echo "views: $$(dirname $$source)/final.gds is older than $$source"; exit 1; }; done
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

$(VIEWS)/cluster.stamp: $(VIEWS)/extract.stamp $(CLUSTER_SCRIPTS) constraints/ieu_func.sdc constraints/ieu_1ghz_func.sdc \
    constraints/ieu_shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(CLUSTER_BASE): private LAYOUT_THREADS = $(VIEWS_THREADS)
$(CLUSTER_BASE) &: $(VIEWS)/cluster.stamp $(CLUSTER_VIEWS)/ieu.spef $(VIEWS_INPUTS)/copied
	python3 flow/views/handoff_sdc.py constraints/ieu_func.sdc $(CLUSTER_VIEWS)/ieu_func.sdc
	python3 flow/views/handoff_sdc.py constraints/ieu_1ghz_func.sdc $(CLUSTER_VIEWS)/ieu_1ghz_func.sdc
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
	touch $(CLUSTER_BASE)

# the lane: the views that the top was built with, and its neighbours' constraints
$(VIEWS)/lane.stamp: $(VIEWS)/inputs.stamp flow/views/handoff_sdc.py constraints/ieu_lane_func.sdc \
    constraints/ieu_lane_1ghz_func.sdc constraints/ieu_lane_shift.sdc FORCE
	$(call stamp,)

$(LANE_FILES) &: $(VIEWS)/lane.stamp $(VIEWS_INPUTS)/copied
	mkdir -p $(LANE_HANDOFF)
	python3 flow/views/handoff_sdc.py constraints/ieu_lane_func.sdc $(LANE_HANDOFF)/ieu_lane_func.sdc
	python3 flow/views/handoff_sdc.py constraints/ieu_lane_1ghz_func.sdc $(LANE_HANDOFF)/ieu_lane_1ghz_func.sdc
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

# Port slacks of the project's flat timing of the cluster, per port group and per port, in both modes at each
# corner. Each flat session counts the ports from the reference register that the top's own timing finds.
COMPARE_RUNS = $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
FLAT_VIEWS_INPUTS = FLAT_LANE_NETLIST=$(VIEWS_INPUTS)/lane.v FLAT_TOP_NETLIST=$(VIEWS_INPUTS)/top.v \
    FLAT_TOP_SPEF=$(CLUSTER_VIEWS)/ieu.spef FLAT_LANE_SPEF=$(VIEWS_INPUTS)/lane.spef

$(VIEWS_WORK)/flat_%.pins: $(VIEWS_INPUTS)/copied $(CLUSTER_VIEWS)/ieu.spef flow/views/flat_groups.tcl \
    flow/views/port_groups.tcl tests/signoff/flat_timing.tcl tests/signoff/port_reference.tcl
	@mkdir -p $(VIEWS_WORK)
	@run=$*; mode=$${run%_*}; corner=$${run#*_}; \
	$(FLAT_VIEWS_INPUTS) FLAT_LANE_LIB=$(VIEWS_INPUTS)/lane_$$corner.lib FLAT_SDC=constraints/ieu_$$mode.sdc \
	  FLAT_CORNER=$$corner FLAT_REFERENCE=$(VIEWS_WORK)/$*.reference \
	  $(call timing_session,tests/signoff/port_reference.tcl,$(VIEWS_WORK)/reference_$*.log) || \
	  { tail -n 15 $(VIEWS_WORK)/reference_$*.log; exit 1; }; \
	$(FLAT_VIEWS_INPUTS) FLAT_SDC=constraints/ieu_$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_REFERENCE=$(VIEWS_WORK)/$*.reference FLAT_REPORT=$(VIEWS_WORK)/flat_$*.rpt \
	  VIEWS_GROUPS=$(VIEWS_WORK)/flat_$*.txt VIEWS_PINS=$@.new \
	  $(call timing_session,flow/views/flat_groups.tcl,$(VIEWS_WORK)/flat_$*.log) || \
	  { tail -n 15 $(VIEWS_WORK)/flat_$*.log; exit 1; }
	mv $@.new $@

$(VIEWS_WORK)/harness.v: $(VIEWS_INPUTS)/copied flow/views/harness.py
	python3 flow/views/harness.py $(VIEWS_INPUTS)/top.v $@

# $(call harness_groups,MODE,CORNER,MODEL,OUT): the model in a harness with the cluster's ports, timed as the
# integration notes say; OUT.txt holds the port groups and OUT.pins every port
harness_groups = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_MODEL=$(3) VIEWS_DIR=$(CLUSTER_VIEWS) \
    VIEWS_HARNESS=$(VIEWS_WORK)/harness.v VIEWS_GROUPS=$(4).txt VIEWS_PINS=$(4).pins \
    $(call timing_session,flow/views/harness_groups.tcl,$(4).log) || { tail -n 15 $(4).log; exit 1; }

# the written model's port slacks, then each corner's model moved to the flat timing
.SECONDEXPANSION:
$(VIEWS_WORK)/written_%.pins: $(VIEWS_WORK)/ieu_$$(lastword $$(subst _, ,$$*)).written.lib $(VIEWS_WORK)/harness.v \
    flow/views/harness_groups.tcl flow/views/port_groups.tcl
	@run=$*; $(call harness_groups,$${run%_*},$${run#*_},$<,$(VIEWS_WORK)/written_$*)

$(CLUSTER_VIEWS)/ieu_%.lib: $(VIEWS_WORK)/ieu_%.written.lib flow/views/bound_model.py \
    $$(foreach mode,func shift,$(VIEWS_WORK)/flat_$$(mode)_$$*.pins $(VIEWS_WORK)/written_$$(mode)_$$*.pins)
	python3 flow/views/bound_model.py $< $@.new --margin $(VIEWS_MARGIN_PS) --derate $(VIEWS_DERATES) \
	  $(foreach mode,func shift,--pair $(VIEWS_WORK)/flat_$(mode)_$*.pins $(VIEWS_WORK)/written_$(mode)_$*.pins) \
	  --report $(VIEWS_WORK)/bound_$*.txt
	mv $@.new $@

.PRECIOUS: $(VIEWS_WORK)/flat_%.pins $(VIEWS_WORK)/written_%.pins

# $(call compare,RUNS,MODEL KIND,OUT): harness and flat port groups side by side, one-sided
compare = python3 flow/views/compare.py $(foreach run,$(1),--pair $(VIEWS_WORK)/flat_$(run).txt \
    $(VIEWS_WORK)/$(2)_$(run).txt) --bound $(VIEWS_BOUND_PS) --out $(3)

views-compare views-compare-bad $(VIEWS_WORK)/flat_%.pins $(VIEWS_WORK)/written_%.pins: private LAYOUT_THREADS = $(VIEWS_THREADS)

views-compare: $(foreach run,$(COMPARE_RUNS),$(VIEWS_WORK)/flat_$(run).pins) $(CLUSTER_MODELS) $(VIEWS_WORK)/harness.v
	@$(foreach run,$(COMPARE_RUNS),$(call harness_groups,$(call run_mode,$(run)),$(call run_corner,$(run)),$(CLUSTER_VIEWS)/ieu_$(call run_corner,$(run)).lib,$(VIEWS_WORK)/model_$(run));)
	$(call compare,$(COMPARE_RUNS),model,$(VIEWS)/compare.txt)

# the models as the writer left them, which release 1.0 handed over, must fail
views-compare-bad: $(foreach run,$(COMPARE_RUNS),$(VIEWS_WORK)/flat_$(run).pins $(VIEWS_WORK)/written_$(run).pins)
	@mkdir -p $(VIEWS_WORK)/bad
	@$(call compare,$(COMPARE_RUNS),written,$(VIEWS_WORK)/bad/compare.txt) > $(VIEWS_WORK)/bad/compare.log 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/bad/compare.log; \
	  [ $$status -ne 0 ] && grep -q "^views compare: the model reads .* better than the flat timing" $(VIEWS_WORK)/bad/compare.log

run_mode = $(firstword $(subst _, ,$(1)))
run_corner = $(lastword $(subst _, ,$(1)))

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

# timing reports of both levels in both modes at each corner, one session each; the functional mode of each grade
REPORT_MODES = func func_1ghz shift
REPORT_RUNS = $(foreach level,ieu ieu_lane,$(foreach mode,$(REPORT_MODES),$(foreach corner,$(VIEWS_CORNERS),$(level)_$(mode)_$(corner))))

$(VIEWS)/reports.stamp: $(VIEWS)/extract.stamp flow/views/reports.tcl $(wildcard constraints/*.sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(REPORTS)/excerpt.txt: private LAYOUT_THREADS = $(VIEWS_THREADS)
$(REPORTS)/excerpt.txt: $(VIEWS)/reports.stamp $(CLUSTER_VIEWS)/ieu.spef $(VIEWS_INPUTS)/copied
	mkdir -p $(REPORTS)/logs
	rm -f $(REPORTS)/*.rpt $(REPORTS)/*.excerpt
	@for corner in $(VIEWS_CORNERS); do for mode in $(REPORT_MODES); do \
	  top_sdc=constraints/ieu_$$mode.sdc; lane_sdc=constraints/ieu_lane_$$mode.sdc; \
	  if [ $$mode = func_1ghz ]; then top_sdc=constraints/ieu_1ghz_func.sdc; lane_sdc=constraints/ieu_lane_1ghz_func.sdc; fi; \
	  REPORT_LEVEL=ieu REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DEF=$(VIEWS_INPUTS)/top.def \
	    REPORT_SPEF=$(CLUSTER_VIEWS)/ieu.spef REPORT_SDC=$$top_sdc \
	    REPORT_BLOCK_LEF=$(VIEWS_INPUTS)/lane.lef REPORT_BLOCK_LIB=$(VIEWS_INPUTS)/lane_$$corner.lib \
	    REPORT_OUT=$(REPORTS)/ieu_$${mode}_$$corner.rpt \
	    $(call layout,flow/views/reports.tcl,$(REPORTS)/logs/ieu_$${mode}_$$corner.log); \
	  REPORT_LEVEL=ieu_lane REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DEF=$(VIEWS_INPUTS)/lane.def \
	    REPORT_SPEF=$(VIEWS_INPUTS)/lane.spef REPORT_SDC=$$lane_sdc \
	    REPORT_OUT=$(REPORTS)/ieu_lane_$${mode}_$$corner.rpt \
	    $(call layout,flow/views/reports.tcl,$(REPORTS)/logs/ieu_lane_$${mode}_$$corner.log); \
	done; done
	$(call log_check,$(foreach run,$(REPORT_RUNS),$(REPORTS)/logs/$(run).log))
	cat $(foreach run,$(REPORT_RUNS),$(REPORTS)/$(run).excerpt) > $@

reports: $(REPORTS)/excerpt.txt
	@cat $<
