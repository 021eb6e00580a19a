SYNTHESIS_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQUIVALENCE_THREADS ?= 8
EQUIVALENCE_BUDGET_S ?= 900

# slow-corner Liberty, LVT then SLVT; the first file sets the units
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(KIT_LIBERTY)/asap7sc7p5t_, \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1)

# $(call synthesize,TOP,OUT,SDC,SOURCES,MORE WORDS)
synthesize = gatesyn tools/synth.tcl top=$(1) out=$(2) sdc=$(3) threads=$(SYNTHESIS_THREADS) \
    "libs=$(SLOW_LIBERTY)" "sources=$(4)" $(5) > $(2)/1_synth.log 2>&1 || { tail -n 20 $(2)/1_synth.log; exit 1; }

# a layout session's command line without its script, for sessions that a layout script starts itself
LAYOUT_SESSION = laypnr -threads $(LAYOUT_THREADS) -exit -no_splash

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_HOOKS=$(abspath tools/hooks/layout.tcl) laypnr -threads $(LAYOUT_THREADS) -exit -no_splash $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

# $(call prove,TOP,WORK,NETLIST,STAGES,SOURCES,PARAMETERS)
prove = EQ_LIBS="$(SLOW_LIBERTY)" EQ_PARAMETERS="$(6)" EQ_THREADS=$(EQUIVALENCE_THREADS) EQ_BUDGET=$(EQUIVALENCE_BUDGET_S) \
    tools/equivalence/prove.sh $(1) $(2) $(3) $(4) $(5)

# $(call log_check,LOGS): constraints that name nothing
log_check = python3 tools/log_check.py $(1)

# $(call log_excerpt,LOGS): the lines that sum up a step
log_excerpt = python3 tools/log_excerpt.py $(1)

# the tools that the flow and the checks need
REQUIRED_TOOLS = gatesyn laypnr eqcheck poppy verilator openroad klayout signoff python3

.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(REQUIRED_TOOLS)"

# the simulator on netlists with the kit's cell models, for the project's own checks, which fill in {top} and {files}
NETLIST_SIMULATOR = poppy sim -nospecify --threads 8 --top {top} -f {files}

# $(call timing_session,SCRIPT,LOG): a layout session whose exit status the caller judges
timing_session = laypnr -threads $(LAYOUT_THREADS) -exit -no_splash $(1) > $(2) 2>&1

# the netlist simulator with every register started from a drawn value ({seed} picks the draw), for the IR check's
# activity
NETLIST_SIMULATOR_RANDOM_START = poppy sim -nospecify -initreg random:{seed} --threads 4 --top {top} -f {files}

# the simulator on RTL for the project's unit checks, which fill in {top} and {files}
RTL_SIMULATOR = poppy sim --top {top} -f {files}
