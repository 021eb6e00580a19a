CLOCK_DIR = $(VIEWS)/clock
CLOCK_TABLES = $(foreach corner,$(VIEWS_CORNERS),$(CLOCK_DIR)/cluster_clock_$(corner).tsv)

.PHONY: cluster-clock cluster-clock-bad

# The hand-off constraints are written again here from the source, so that the sessions wait for none of the
# cluster's timing models.
$(CLOCK_DIR)/ieu_func.sdc: constraints/ieu_func.sdc flow/views/handoff_sdc.py
	mkdir -p $(CLOCK_DIR)
	python3 flow/views/handoff_sdc.py $< $@

# clock arrival at every register of the flat cluster and the skew of the worst paths, one corner a session
$(CLOCK_DIR)/cluster_clock_%.tsv: private LAYOUT_THREADS = $(VIEWS_THREADS)
$(CLOCK_DIR)/cluster_clock_%.tsv: flow/views/cluster_clock.tcl $(CLOCK_DIR)/ieu_func.sdc $(VIEWS_INPUTS)/copied \
    $(CLUSTER_VIEWS)/ieu.spef
	VIEWS_CORNER=$* VIEWS_INPUTS=$(VIEWS_INPUTS) VIEWS_DIR=$(CLUSTER_VIEWS) CLOCK_SDC=$(CLOCK_DIR)/ieu_func.sdc \
	  CLOCK_TABLE=$@ $(call layout,flow/views/cluster_clock.tcl,$(CLOCK_DIR)/cluster_clock_$*.log)
	$(call log_check,$(CLOCK_DIR)/cluster_clock_$*.log)

$(CLOCK_DIR)/cluster_clock.txt: $(CLOCK_TABLES) flow/views/cluster_clock.py
	python3 flow/views/cluster_clock.py $(foreach corner,$(VIEWS_CORNERS), \
	  --table $(corner) $(CLOCK_DIR)/cluster_clock_$(corner).tsv) --out $@

cluster-clock: $(CLOCK_DIR)/cluster_clock.txt
	@cat $<

# a table cut off in the middle of a line, after two whole ones, and the tables against the aim of release 2.0,
# which put the lanes 15 ps ahead
cluster-clock-bad: $(CLOCK_TABLES)
	@mkdir -p $(CLOCK_DIR)/bad
	@python3 flow/views/cluster_clock.py --table ss $(CLOCK_DIR)/cluster_clock_ss.tsv \
	  --table tt $(CLOCK_DIR)/cluster_clock_tt.tsv --table ff tests/cases/cluster_clock_truncated.tsv \
	  --out $(CLOCK_DIR)/bad/cluster_clock.txt > $(CLOCK_DIR)/bad/cluster_clock.log 2>&1; status=$$?; \
	  cat $(CLOCK_DIR)/bad/cluster_clock.log; \
	  [ $$status -ne 0 ] && grep -q "^cluster clock: .*unparsed line" $(CLOCK_DIR)/bad/cluster_clock.log
	@python3 flow/views/cluster_clock.py $(foreach corner,$(VIEWS_CORNERS),--table $(corner) $(CLOCK_DIR)/cluster_clock_$(corner).tsv) \
	  --aim-ps 15 --out $(CLOCK_DIR)/bad/cluster_clock_aim.txt > $(CLOCK_DIR)/bad/cluster_clock_aim.log 2>&1; status=$$?; \
	  cat $(CLOCK_DIR)/bad/cluster_clock_aim.log; \
	  [ $$status -ne 0 ] && grep -q "^cluster clock: the lanes' offset at SS, .* from its aim of +15.0 ps" $(CLOCK_DIR)/bad/cluster_clock_aim.log
