TOP ?= build/ieu
LANE ?= build/ieu_lane
CHECKS ?= build/checks
CHECK_INPUTS = $(CHECKS)/inputs
CHECK_SCRIPTS = tests/signoff
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEF = $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_MODELS = $(CHECKS)/models/cells.v
CHECK_OPENROAD = openroad -threads 8 -no_splash -exit {script}
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the routed top once its final files are newer than its placement, else the placed top
CHECK_TOP_STAGE := $(shell if [ -f $(TOP)/final.def ] && [ -f $(TOP)/final.v ] && [ ! $(TOP)/final.def -ot $(TOP)/4_place.def ]; \
    then echo final; else echo 4_place; fi)

OWN_CHECKS = check-vt check-vt-bad check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad \
    check-flat-timing check-flat-timing-bad check-scan-enable-bad check-ir check-ir-bad

.PHONY: own-checks checks-inputs $(OWN_CHECKS)

# every check runs to its end, on one copy of the builds
own-checks:
	@$(CHECKS_MAKE) checks-inputs
	@failed=""; for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(CHECKS_MAKE) CHECK_SNAPSHOT=keep $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all $(words $(OWN_CHECKS)) passed"

# The builds change under other runs, so each check reads a copy taken at its start. The lane's parasitics are
# extracted as the top's ECO extracts, with the cuts' resistance, which the lane's timing views were written without.
checks-inputs:
	@if [ "$(CHECK_SNAPSHOT)" != keep ]; then \
	  rm -rf $(CHECK_INPUTS) && mkdir -p $(CHECK_INPUTS) && \
	  cp $(LANE)/final.v $(CHECK_INPUTS)/lane.v && \
	  cp $(LANE)/final.def $(CHECK_INPUTS)/lane.def && \
	  cp $(LANE)/3_place.chains.txt $(CHECK_INPUTS)/lane.chains.txt && \
	  cp $(LANE)/views/ieu_lane.lef $(CHECK_INPUTS)/lane.lef && \
	  for corner in ss tt ff; do cp $(LANE)/views/bound/ieu_lane_$$corner.lib $(CHECK_INPUTS)/lane_$$corner.lib || exit 1; done && \
	  EXTRACT_DEF=$(LANE)/final.def EXTRACT_SPEF=$(CHECK_INPUTS)/lane.spef EXTRACT_LEFS= \
	    openroad -no_splash -no_init -threads 8 -exit flow/common/extract.tcl > $(CHECK_INPUTS)/lane.extract.log 2>&1 && \
	  for corner in ss tt ff; do cp $(CHECK_INPUTS)/lane.spef $(CHECK_INPUTS)/lane_$$corner.spef || exit 1; done && \
	  cp $(TOP)/$(CHECK_TOP_STAGE).v $(CHECK_INPUTS)/top.v && \
	  cp $(TOP)/$(CHECK_TOP_STAGE).def $(CHECK_INPUTS)/top.def && \
	  cp $(TOP)/4_place.chains.txt $(CHECK_INPUTS)/top.chains.txt && \
	  cp $(TOP)/3_grid.sources.toml $(CHECK_INPUTS)/top.sources.toml && \
	  if [ $(CHECK_TOP_STAGE) = final ]; then cp $(TOP)/final.spef $(CHECK_INPUTS)/top.spef || exit 1; fi && \
	  echo $(CHECK_TOP_STAGE) > $(CHECK_INPUTS)/top.stage && \
	  echo "checks read the lane's routed files and the top's $(CHECK_TOP_STAGE) files"; \
	fi

$(CHECK_MODELS): $(CHECK_SCRIPTS)/cell_models.py
	python3 $< --platform $(CHECK_PLATFORM)/verilog/stdcell --out $@

# SLVT share of the cluster and the lane's utilization
check-vt: checks-inputs
	python3 $(CHECK_SCRIPTS)/vt_share.py --top-netlist $(CHECK_INPUTS)/top.v --lane-netlist $(CHECK_INPUTS)/lane.v \
	  --lane-def $(CHECK_INPUTS)/lane.def $(addprefix --lef ,$(CHECK_CELL_LEF))

check-vt-bad:
	@mkdir -p $(CHECKS)/bad
	@python3 $(CHECK_SCRIPTS)/vt_share.py --top-netlist tests/cases/vt_bad_top.v \
	  --lane-netlist tests/cases/vt_bad_lane.v --lane-def tests/cases/vt_bad_lane.def $(addprefix --lef ,$(CHECK_CELL_LEF)) \
	  > $(CHECKS)/bad/vt.log 2>&1; status=$$?; cat $(CHECKS)/bad/vt.log; \
	  [ $$status -ne 0 ] && grep -q "^VT SHARE FAIL" $(CHECKS)/bad/vt.log

# scan shift through every chain: the lane alone, then the cluster
check-scan-shift: checks-inputs $(CHECK_MODELS)
	python3 $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_INPUTS)/lane.v --top ieu_lane \
	  --lane-chains $(CHECK_INPUTS)/lane.chains.txt --lanes 1 --models $(CHECK_MODELS) \
	  --simulator "$(NETLIST_SIMULATOR)" --work $(CHECKS)/scan/lane
	python3 $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_INPUTS)/lane.v --netlist $(CHECK_INPUTS)/top.v --top ieu \
	  --lane-chains $(CHECK_INPUTS)/lane.chains.txt --lanes 8 --top-chains $(CHECK_INPUTS)/top.chains.txt \
	  --models $(CHECK_MODELS) --simulator "$(NETLIST_SIMULATOR)" --work $(CHECKS)/scan/cluster

check-scan-shift-bad: $(CHECK_MODELS)
	@mkdir -p $(CHECKS)/bad
	@python3 $(CHECK_SCRIPTS)/scan_shift.py --netlist tests/cases/scan_bad.v --top scan_bad \
	  --lane-chains tests/cases/scan_bad.chains.txt --lanes 1 --models $(CHECK_MODELS) \
	  --simulator "$(NETLIST_SIMULATOR)" --work $(CHECKS)/bad/scan > $(CHECKS)/bad/scan.log 2>&1; \
	  status=$$?; cat $(CHECKS)/bad/scan.log; \
	  [ $$status -ne 0 ] && grep -q "^failed chain 1 " $(CHECKS)/bad/scan.log

# no control output unknown from the third reset cycle on: the lane, then the cluster
check-four-state: checks-inputs $(CHECK_MODELS)
	@status=0; \
	python3 $(CHECK_SCRIPTS)/four_state.py --netlist $(CHECK_INPUTS)/lane.v --top ieu_lane \
	  --hold scan_en=0 --hold cfg_enable=1 --hold cfg_throttle=0 --models $(CHECK_MODELS) \
	  --simulator "$(NETLIST_SIMULATOR)" --work $(CHECKS)/four_state/lane || status=1; \
	python3 $(CHECK_SCRIPTS)/four_state.py --netlist $(CHECK_INPUTS)/lane.v --netlist $(CHECK_INPUTS)/top.v --top ieu \
	  --hold scan_en=0 --models $(CHECK_MODELS) \
	  --simulator "$(NETLIST_SIMULATOR)" --work $(CHECKS)/four_state/cluster || status=1; \
	exit $$status

check-four-state-bad: $(CHECK_MODELS)
	@mkdir -p $(CHECKS)/bad
	@python3 $(CHECK_SCRIPTS)/four_state.py --netlist tests/cases/four_state_bad.v --top four_state_bad \
	  --models $(CHECK_MODELS) --simulator "$(NETLIST_SIMULATOR)" --work $(CHECKS)/bad/four_state \
	  > $(CHECKS)/bad/four_state.log 2>&1; status=$$?; cat $(CHECKS)/bad/four_state.log; \
	  [ $$status -ne 0 ] && grep -q "^unknown res_valid" $(CHECKS)/bad/four_state.log && \
	  ! grep -q "^unknown cmp_valid" $(CHECKS)/bad/four_state.log

# flat timing of the cluster: the functional mode of each grade and the shift mode, at the slow and the fast corner,
# one session each; a run is NAME:SDC
FLAT_RUNS ?= func:ieu_func func_1ghz:ieu_1ghz_func shift:ieu_shift
CHECK_TOP_SPEF = $$([ -f $(CHECK_INPUTS)/top.spef ] && echo $(CHECK_INPUTS)/top.spef)
FLAT_INPUTS = FLAT_LANE_NETLIST=$(CHECK_INPUTS)/lane.v FLAT_TOP_NETLIST=$(CHECK_INPUTS)/top.v \
    FLAT_TOP_SPEF=$(CHECK_TOP_SPEF)

check-flat-timing: checks-inputs
	@mkdir -p $(CHECKS)/flat
	@if [ "$$(cat $(CHECK_INPUTS)/top.stage)" = final ] && [ ! -f $(CHECK_INPUTS)/top.spef ]; then \
	  echo "flat timing: the routed top has no parasitics"; exit 1; fi
	@status=0; for run in $(FLAT_RUNS); do for corner in ss ff; do \
	  mode=$${run%%_*}; mode=$${mode%%:*}; sdc=constraints/$${run#*:}.sdc; name=$${run%%:*}.$$corner; reference=""; \
	  if [ -f $(CHECK_INPUTS)/top.spef ]; then \
	    reference=$(CHECKS)/flat/$$name.reference; \
	    $(FLAT_INPUTS) FLAT_LANE_LIB=$(CHECK_INPUTS)/lane_$$corner.lib FLAT_SDC=$$sdc \
	      FLAT_CORNER=$$corner FLAT_REFERENCE=$$reference \
	      $(call timing_session,$(CHECK_SCRIPTS)/port_reference.tcl,$(CHECKS)/flat/$$name.reference.log) || \
	      { tail -n 15 $(CHECKS)/flat/$$name.reference.log; status=1; continue; }; \
	  fi; \
	  $(FLAT_INPUTS) FLAT_LANE_SPEF=$(CHECK_INPUTS)/lane_$$corner.spef FLAT_SDC=$$sdc \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(CHECKS)/flat/$$name.rpt FLAT_REFERENCE=$$reference \
	    $(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,$(CHECKS)/flat/$$name.log) || status=1; \
	  echo "$$name ($$sdc)"; \
	  grep -h "^flat " $(CHECKS)/flat/$$name.log || { tail -n 15 $(CHECKS)/flat/$$name.log; status=1; }; \
	done; done; exit $$status

check-flat-timing-bad: checks-inputs
	@mkdir -p $(CHECKS)/bad
	@$(FLAT_INPUTS) FLAT_LANE_SPEF=$(CHECK_INPUTS)/lane_ss.spef FLAT_SDC=tests/cases/flat_timing_bad.sdc \
	  FLAT_MODE=func FLAT_CORNER=ss FLAT_REPORT=$(CHECKS)/bad/flat.rpt \
	  $(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,$(CHECKS)/bad/flat.log); status=$$?; \
	  grep -h "^flat " $(CHECKS)/bad/flat.log; \
	  [ $$status -ne 0 ] && grep -q "^flat timing: negative slack" $(CHECKS)/bad/flat.log

# The flat shift runs above time scan_en to every SE pin. The failing twin holds it high by case analysis again,
# which removes those paths.
check-scan-enable-bad: checks-inputs
	@mkdir -p $(CHECKS)/bad
	@sed 's/^create_clock .*/&\nset_case_analysis 1 [get_ports scan_en]/' constraints/ieu_shift.sdc > $(CHECKS)/bad/scan_enable.sdc
	@grep -q "^set_case_analysis 1 \[get_ports scan_en\]$$" $(CHECKS)/bad/scan_enable.sdc || { echo "scan enable: no fault planted"; exit 1; }
	@$(FLAT_INPUTS) FLAT_LANE_SPEF=$(CHECK_INPUTS)/lane_ss.spef FLAT_SDC=$(CHECKS)/bad/scan_enable.sdc \
	  FLAT_MODE=shift FLAT_CORNER=ss FLAT_REPORT=$(CHECKS)/bad/scan_enable.rpt \
	  $(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,$(CHECKS)/bad/scan_enable.log); status=$$?; \
	  grep -h "^flat " $(CHECKS)/bad/scan_enable.log; \
	  [ $$status -ne 0 ] && grep -q "^flat timing: no max path from scan_en" $(CHECKS)/bad/scan_enable.log

# static IR drop of the assembled cluster: workload activity from several start states, power per instance, the
# grid flat and by level. Each grade runs the workload at its own period, against its own sign-off runs, and holds
# the levels to its own shares; IR_GRADE names the grade's top configuration.
IR_GRADE ?= ieu
IR_GRADES = ieu ieu_1ghz
IR_PERIOD_NS.ieu = 1.111
IR_PERIOD_NS.ieu_1ghz = 1.000
IR_TOP_SDC.ieu = constraints/ieu_func.sdc
IR_TOP_SDC.ieu_1ghz = constraints/ieu_1ghz_func.sdc
IR_LANE_SDC.ieu = constraints/ieu_lane_func.sdc
IR_LANE_SDC.ieu_1ghz = constraints/ieu_lane_1ghz_func.sdc
IR_SHARES.ieu = --top-share-pct 1.8 --lane-share-pct 0.6
IR_SHARES.ieu_1ghz = --top-share-pct 1.7 --lane-share-pct 0.7
IR_SIGNOFF_TOP.ieu = build/signoff/ieu-full/power/instances.tsv
IR_SIGNOFF_TOP.ieu_1ghz = build/signoff/ieu_1ghz-full/power/instances.tsv
IR_SIGNOFF_LANE.ieu = build/signoff/ieu_lane/power/instances.tsv
IR_SIGNOFF_LANE.ieu_1ghz = build/signoff/ieu_lane_1ghz/power/instances.tsv

IR_SEEDS = 1 2 3
IR_OPENROAD = openroad -threads 4 -no_splash -exit {script}
IR_WORK = $(CHECKS)/ir/$(IR_GRADE)
IR_VCDS = $(foreach seed,$(IR_SEEDS),$(IR_WORK)/activity/seed$(seed)/workload.vcd)

$(IR_WORK)/activity/seed%/workload.vcd: $(CHECK_INPUTS)/lane.v $(CHECK_INPUTS)/top.v $(CHECK_MODELS) tb/ieu_tb.sv \
    tests/cases/workload.vec $(CHECK_SCRIPTS)/ir_activity.py
	@[ -n "$(NETLIST_SIMULATOR_RANDOM_START)" ] || { echo "activity: no NETLIST_SIMULATOR_RANDOM_START"; exit 1; }
	@[ -n "$(IR_PERIOD_NS.$(IR_GRADE))" ] || { echo "activity: no grade $(IR_GRADE)"; exit 1; }
	python3 $(CHECK_SCRIPTS)/ir_activity.py --lane-netlist $(CHECK_INPUTS)/lane.v --top-netlist $(CHECK_INPUTS)/top.v \
	  --bench tb/ieu_tb.sv --package rtl/ieu_pkg.sv --models $(CHECK_MODELS) --period-ns $(IR_PERIOD_NS.$(IR_GRADE)) \
	  --simulator "$(NETLIST_SIMULATOR_RANDOM_START)" --seed $* --work $(IR_WORK)/activity/seed$*

IR_LAYOUT = --openroad "$(IR_OPENROAD)" --lane-def $(CHECK_INPUTS)/lane.def --lane-lef $(CHECK_INPUTS)/lane.lef \
    --top-def $(CHECK_INPUTS)/top.def $(addprefix --cell-lef ,$(CHECK_CELL_LEF))

IR_POWER_VIEWS = --lane-spef $(CHECK_INPUTS)/lane_tt.spef --lane-lib $(CHECK_INPUTS)/lane_tt.lib \
    --lane-sdc $(IR_LANE_SDC.$(IR_GRADE)) --top-sdc $(IR_TOP_SDC.$(IR_GRADE)) --top-spef "$(CHECK_TOP_SPEF)"

$(IR_WORK)/power/top.tsv: $(IR_VCDS) $(CHECK_INPUTS)/lane.def $(CHECK_INPUTS)/top.def $(CHECK_SCRIPTS)/ir_power.tcl \
    $(CHECK_SCRIPTS)/ir_report.py
	python3 $(CHECK_SCRIPTS)/ir_report.py power $(IR_LAYOUT) --work $(IR_WORK)/power $(addprefix --vcd ,$(IR_VCDS)) \
	  $(IR_POWER_VIEWS)

# the load against the sign-off's power run of the same layouts, then the drop; each grade in turn
check-ir: checks-inputs
	@status=0; for grade in $(IR_GRADES); do \
	  echo "== grade $$grade"; $(CHECKS_MAKE) CHECK_SNAPSHOT=keep IR_GRADE=$$grade check-ir-grade || status=1; \
	done; exit $$status

.PHONY: check-ir-grade
check-ir-grade:
	@$(CHECKS_MAKE) CHECK_SNAPSHOT=keep $(IR_WORK)/power/top.tsv
	@status=0; \
	python3 $(CHECK_SCRIPTS)/ir_report.py compare --power $(IR_WORK)/power \
	  --signoff-top $(IR_SIGNOFF_TOP.$(IR_GRADE)) --signoff-lane $(IR_SIGNOFF_LANE.$(IR_GRADE)) \
	  --signoff-config signoff/$(IR_GRADE).toml || status=1; \
	python3 $(CHECK_SCRIPTS)/ir_report.py grid $(IR_LAYOUT) --work $(IR_WORK)/grid --power $(IR_WORK)/power \
	  --sources $(CHECK_INPUTS)/top.sources.toml $(IR_SHARES.$(IR_GRADE)) || status=1; \
	exit $$status

# one source point a rail, a load derated to 0.8 as the check's own load once was, a lane power stated too low, and
# a dump without lane 5
check-ir-bad: checks-inputs
	@$(CHECKS_MAKE) CHECK_SNAPSHOT=keep $(IR_WORK)/power/top.tsv
	@mkdir -p $(CHECKS)/bad
	@python3 $(CHECK_SCRIPTS)/ir_report.py compare --power $(IR_WORK)/power --derate 0.8 \
	  --signoff-top $(IR_SIGNOFF_TOP.$(IR_GRADE)) --signoff-lane $(IR_SIGNOFF_LANE.$(IR_GRADE)) > $(CHECKS)/bad/ir_power.log 2>&1; \
	  status=$$?; cat $(CHECKS)/bad/ir_power.log; \
	  [ $$status -ne 0 ] && grep -q "^IR POWER FAIL" $(CHECKS)/bad/ir_power.log && \
	  grep -q "^top: the shortfall passes" $(CHECKS)/bad/ir_power.log
	@python3 $(CHECK_SCRIPTS)/ir_report.py compare --power $(IR_WORK)/power \
	  --signoff-top $(IR_SIGNOFF_TOP.$(IR_GRADE)) --signoff-lane $(IR_SIGNOFF_LANE.$(IR_GRADE)) \
	  --signoff-config tests/cases/ir_low_lane_power.toml > $(CHECKS)/bad/ir_stated.log 2>&1; \
	  status=$$?; cat $(CHECKS)/bad/ir_stated.log; \
	  [ $$status -ne 0 ] && grep -q "^IR POWER FAIL" $(CHECKS)/bad/ir_stated.log && \
	  grep -q "draw more than the 5 mW that the top's sign-off states" $(CHECKS)/bad/ir_stated.log
	@python3 $(CHECK_SCRIPTS)/ir_report.py grid $(IR_LAYOUT) --work $(CHECKS)/bad/ir --power $(IR_WORK)/power \
	  --sources tests/cases/ir_bad.sources.toml --method flat > $(CHECKS)/bad/ir.log 2>&1; status=$$?; \
	  cat $(CHECKS)/bad/ir.log; \
	  [ $$status -ne 0 ] && grep -q "^IR FAIL" $(CHECKS)/bad/ir.log && \
	  grep -q "^FIGURE ir_drop_VDD_pct .* (limit" $(CHECKS)/bad/ir.log
	@sed '1,/^\$$enddefinitions/ s/^\$$scope module u_lane5 \$$end$$/\$$scope module lane5_unrecorded \$$end/' \
	  $(IR_WORK)/activity/seed1/workload.vcd > $(CHECKS)/bad/ir_lane5.vcd
	@python3 $(CHECK_SCRIPTS)/ir_report.py power $(IR_LAYOUT) --levels lane --work $(CHECKS)/bad/ir_lane \
	  --vcd $(CHECKS)/bad/ir_lane5.vcd $(IR_POWER_VIEWS) > $(CHECKS)/bad/ir_lane.log 2>&1; status=$$?; \
	  rm -f $(CHECKS)/bad/ir_lane5.vcd; cat $(CHECKS)/bad/ir_lane.log; \
	  [ $$status -ne 0 ] && grep -q "only 0.0% of the pins have activity from activity_tb/bench/dut/u_lane5" \
	  $(CHECKS)/bad/ir_lane.log

# Power by clock network, registers, logic by unit and leakage by threshold voltage, for the lane's and the top's
# sign-off runs of a grade and for each lane and the top's cells in the flat analysis (seed 1 of the IR check's
# workload). The sign-off columns take each instance's class and unit from the flat analysis of the same layout.
BREAKDOWN = $(CHECKS)/breakdown/$(IR_GRADE)
breakdown_session = BREAKDOWN_DEF=$(1) BREAKDOWN_SDC=$(2) BREAKDOWN_SPEF=$(3) BREAKDOWN_VCD=$(IR_WORK)/activity/seed1/workload.vcd \
    BREAKDOWN_SCOPE=activity_tb/bench/dut$(4) BREAKDOWN_OUT=$(5) openroad -threads 4 -no_splash -exit flow/views/power_breakdown.tcl

.PHONY: power-breakdown
power-breakdown: checks-inputs
	@$(CHECKS_MAKE) CHECK_SNAPSHOT=keep $(IR_WORK)/power/top.tsv
	@mkdir -p $(BREAKDOWN)
	@for lane in 0 1 2 3 4 5 6 7; do \
	  ( $(call breakdown_session,$(CHECK_INPUTS)/lane.def,$(IR_LANE_SDC.$(IR_GRADE)),$(CHECK_INPUTS)/lane_tt.spef,/u_lane$$lane,$(BREAKDOWN)/u_lane$$lane.tsv) \
	    > $(BREAKDOWN)/u_lane$$lane.log 2>&1 || echo u_lane$$lane >> $(BREAKDOWN)/failed ) & \
	done; \
	BREAKDOWN_LANE_LEF=$(CHECK_INPUTS)/lane.lef BREAKDOWN_LANE_PINS_LIB=$(IR_WORK)/power/lane_pins.lib \
	  $(call breakdown_session,$(CHECK_INPUTS)/top.def,$(IR_TOP_SDC.$(IR_GRADE)),$(CHECK_INPUTS)/top.spef,,$(BREAKDOWN)/top.tsv) \
	  > $(BREAKDOWN)/top.log 2>&1 || echo top >> $(BREAKDOWN)/failed; wait; \
	if [ -s $(BREAKDOWN)/failed ]; then echo "breakdown: failed for $$(cat $(BREAKDOWN)/failed)"; rm -f $(BREAKDOWN)/failed; exit 1; fi
	python3 flow/views/power_breakdown.py --out $(BREAKDOWN)/lanes.txt \
	  "lane run=$(IR_SIGNOFF_LANE.$(IR_GRADE))@$(BREAKDOWN)/u_lane0.tsv" \
	  $(foreach lane,0 1 2 3 4 5 6 7,"flat u_lane$(lane)=$(BREAKDOWN)/u_lane$(lane).tsv")
	python3 flow/views/power_breakdown.py --out $(BREAKDOWN)/top.txt \
	  "top run=$(IR_SIGNOFF_TOP.$(IR_GRADE))@$(BREAKDOWN)/top.tsv" "flat top=$(BREAKDOWN)/top.tsv"
