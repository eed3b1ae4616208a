# Release 2.0, the 1.2 GHz speed grade: the timing ECO stage of the top
#
# The grade's lane is the release 1.1 lane as laid out. Its views are written
# again from the grade's constraints by the release rules (tools/views.mk,
# RELEASE=2.0) into $(BUILD)/rxbuf_lane_1200mhz. The grade's top starts from
# the routed release 1.1 top and runs flow/grade_eco.tcl, whose routed repair
# is the layout tool's own (tools/routed_repair.tcl).
GRADE_LEVELS := rxbuf_lane_1200mhz rxbuf_1200mhz
GRADE_THREADS ?= $(LAYOUT_THREADS)
GRADE_TOP := $(BUILD)/rxbuf_1200mhz
GRADE_LANE_OUT := $(BUILD)/rxbuf_lane_1200mhz
GRADE_LANE_VIEWS := $(GRADE_LANE_OUT)/views/rxbuf_lane.lef \
    $(foreach corner,ss tt ff,$(GRADE_LANE_OUT)/views/rxbuf_lane_$(corner).lib)

$(GRADE_TOP)/eco.stamp: flow/grade_eco.tcl flow/grade.tcl tools/routed_repair.tcl flow/rxbuf.tcl $(LAYOUT_COMMON) \
    constraints/grade/rxbuf_flow.sdc constraints/grade/rxbuf_func.sdc /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(GRADE_THREADS) corners=$(REPAIR_CORNERS) period=$(GRADE_PERIOD_PS))

# The lane's views of the grade come from a make run of release 2.0, which
# knows their folders; the ECO stage itself only reads them.
ifeq ($(RELEASE),2.0)
$(GRADE_TOP)/final.odb $(GRADE_TOP)/final.def $(GRADE_TOP)/final.v &: $(BUILD)/rxbuf_eco/final.odb \
    $(GRADE_TOP)/eco.stamp $(GRADE_LANE_VIEWS)
	@echo "grade eco: rxbuf at core_clk $(GRADE_PERIOD_PS) ps from $(BUILD)/rxbuf_eco/final.odb"
	cd $(GRADE_TOP) && DESIGN_NAME=rxbuf RESULTS_DIR=$(abspath $(GRADE_TOP)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORNERS='$(REPAIR_CORNERS)' CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  ECO_START=$(abspath $(BUILD)/rxbuf_eco/final.odb) ECO_BLOCK_DIR=$(abspath $(GRADE_LANE_OUT)) \
	  ROUTED_REPAIR_HOOK=$(abspath tools/routed_repair.tcl) \
	  $(LAYPNR) -threads $(GRADE_THREADS) -no_splash -exit -log grade_eco.log $(abspath flow/grade_eco.tcl) \
	  > /dev/null || { tail -n 20 $(GRADE_TOP)/grade_eco.log; exit 1; }
	@grep -h '^grade eco:' $(GRADE_TOP)/grade_eco.log
endif

# Late endpoints of a release's top by path class, for the run records
# PATHS_OUT names the table; SLACK_MAX_PS the slack under which an endpoint
# is listed. TOP_DIR and TOP_OUT may name another layout, such as the release
# 1.1 top, to time it with the grade's constraints.
PATHS_OUT ?= $(TOP_OUT)/late_paths_ss.tsv
SLACK_MAX_PS ?= 50
.PHONY: late-paths
late-paths: $(call routed_inputs_rxbuf,ss) scripts/late_paths.tcl $(routed_scripts)
	@mkdir -p $(dir $(PATHS_OUT))
	$(call timer_run,rxbuf,ss,scripts/late_paths.tcl,$(basename $(PATHS_OUT)).log,\
	  MODE_SDC=$(abspath $(call release_sdc,rxbuf,func)) PATHS_OUT=$(abspath $(PATHS_OUT)) SLACK_MAX_PS=$(SLACK_MAX_PS))
	@grep -h '^late paths:' $(basename $(PATHS_OUT)).log
	python3 scripts/path_classes.py "$(notdir $(TOP_DIR))=$(PATHS_OUT)"

# Worst slack of the crossing paths at each level, for the lane budgets
.PHONY: port-split
# The flat slack of each group comes from the release's flat timing (make
# flat-timing RELEASE=2.0). From release 3.0 on, the lane's constraints give
# every group a share, and a group without one fails the check. The lane is
# timed, and its shares are read, from the constraints that its sign-off
# reads (release 4.0: constraints/power).
SPLIT_FLAT ?= $(REPORT_BUILD)/flat/ss/crossings.tsv
SPLIT_DIR ?= $(TOP_OUT)/split
SPLIT_EVERY_SHARE := $(if $(filter 3.0,$(RELEASE)),--every-share)
# $(call split_check,LANE TABLE,FLAT TABLE,LANE SDC,OUTPUT)
split_check = python3 scripts/port_split.py --lane $(1) --top $(SPLIT_DIR)/rxbuf_ss.tsv --flat $(2) --lane-sdc $(3) \
  --period-ps $(CORE_PERIOD_PS) --uncertainty-ps $$(python3 -c 'print(f"{0.03 * $(CORE_PERIOD_PS):.2f}")') \
  $(SPLIT_EVERY_SHARE) --out $(4)
port-split: $(call routed_inputs_rxbuf,ss) $(call routed_inputs_rxbuf_lane,ss) $(SPLIT_FLAT) \
    scripts/port_split.tcl scripts/crossing_groups.tcl scripts/port_split.py $(routed_scripts)
	@mkdir -p $(SPLIT_DIR)
	$(call timer_run,rxbuf_lane,ss,scripts/port_split.tcl,$(SPLIT_DIR)/rxbuf_lane_ss.log,\
	  MODE_SDC=$(abspath $(call release_mode_sdc,rxbuf_lane,func)) SPLIT_OUT=$(abspath $(SPLIT_DIR)/rxbuf_lane_ss.tsv))
	$(call timer_run,rxbuf,ss,scripts/port_split.tcl,$(SPLIT_DIR)/rxbuf_ss.log,\
	  MODE_SDC=$(abspath $(call release_sdc,rxbuf,func)) SPLIT_OUT=$(abspath $(SPLIT_DIR)/rxbuf_ss.tsv))
	$(call split_check,$(SPLIT_DIR)/rxbuf_lane_ss.tsv,$(SPLIT_FLAT),$(call release_mode_sdc,rxbuf_lane,func),$(SPLIT_DIR)/split.txt)

# The split check must fail where the top takes more than its budget: the
# lane's slack on the read words is raised above the top's in a copy.
.PHONY: port-split-probe
port-split-probe: port-split port-split-probe-fft
	@mkdir -p $(SPLIT_DIR)/probe
	@awk -F'\t' -v OFS='\t' '$$1 == "rd_pair_data" { $$4 = 1000 } { print }' $(SPLIT_DIR)/rxbuf_lane_ss.tsv \
	  > $(SPLIT_DIR)/probe/rxbuf_lane_ss.tsv
	@if $(call split_check,$(SPLIT_DIR)/probe/rxbuf_lane_ss.tsv,$(SPLIT_FLAT),$(call release_mode_sdc,rxbuf_lane,func),\
	    $(SPLIT_DIR)/probe/split.txt) > $(SPLIT_DIR)/probe/output.txt 2>&1; then \
	  echo "probe split_budget: the check passed, so it is blind to this fault"; exit 1; fi
	@grep -m 1 "FAIL rd_pair_data: the top uses" $(SPLIT_DIR)/probe/output.txt > $(SPLIT_DIR)/probe/expected.txt \
	  || { tail -n 5 $(SPLIT_DIR)/probe/output.txt; echo "probe split_budget: failed for another reason"; exit 1; }
	@sed 's/^/probe split_budget: failed as expected: /' $(SPLIT_DIR)/probe/expected.txt

# Plant the top's use of 1 ps beyond its FFT budget in a copy of the flat
# table. Releases before 3.0 give the FFT inputs no share, so a copy of their
# lane constraints takes that of release 3.0.
.PHONY: port-split-probe-fft
port-split-probe-fft: port-split
	@mkdir -p $(SPLIT_DIR)/probe_fft
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "fft") lane = $$4; next } $$1 == "fft" { $$4 = lane - 1 } { print }' \
	  $(SPLIT_DIR)/rxbuf_lane_ss.tsv $(SPLIT_FLAT) > $(SPLIT_DIR)/probe_fft/crossings.tsv
	@cp $(call release_mode_sdc,rxbuf_lane,func) $(SPLIT_DIR)/probe_fft/rxbuf_lane_func.sdc
	@grep -q '^set lane_keeps_fft ' $(SPLIT_DIR)/probe_fft/rxbuf_lane_func.sdc \
	  || grep '^set lane_keeps_fft ' constraints/short/rxbuf_lane_func.sdc >> $(SPLIT_DIR)/probe_fft/rxbuf_lane_func.sdc
	@if $(call split_check,$(SPLIT_DIR)/rxbuf_lane_ss.tsv,$(SPLIT_DIR)/probe_fft/crossings.tsv,\
	    $(SPLIT_DIR)/probe_fft/rxbuf_lane_func.sdc,$(SPLIT_DIR)/probe_fft/split.txt) \
	    > $(SPLIT_DIR)/probe_fft/output.txt 2>&1; then \
	  echo "probe split_fft: the check passed, so it is blind to this fault"; exit 1; fi
	@grep -m 1 "FAIL fft: the top uses" $(SPLIT_DIR)/probe_fft/output.txt > $(SPLIT_DIR)/probe_fft/expected.txt \
	  || { tail -n 5 $(SPLIT_DIR)/probe_fft/output.txt; echo "probe split_fft: failed for another reason"; exit 1; }
	@sed 's/^/probe split_fft: failed as expected: /' $(SPLIT_DIR)/probe_fft/expected.txt

# Listed misses of release 2.0
# The lane bench's end_order test places no failure and completion in one
# cycle at the grade's period, so the grade's configuration runs it at the
# period of release 1.1. This target runs it in the simulator at the grade's
# period and passes only while it still fails for that reason, so that the
# list is corrected once the test reaches the case.
grade_lane_bench = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' designs/rxbuf_lane_1200mhz.json $(1))
BENCH_MISS_PERIOD_PS ?= $(GRADE_PERIOD_PS)
.PHONY: bench-misses
bench-misses: eco-source
	@mkdir -p $(BUILD)/misses
	@echo "bench misses: lane +test=end_order at $(BENCH_MISS_PERIOD_PS) ps"
	@poppy sim --timescale $(call grade_lane_bench,timescale) $(addprefix -I ,$(call grade_lane_bench,inc)) $(addprefix -v ,$(KIT_MODELS)) \
	    $(call design_list,rxbuf_lane_1200mhz,files) $(call grade_lane_bench,files) \
	    --top $(call grade_lane_bench,top) --seed 1 +test=end_order \
	    +period_ns=$$(python3 -c 'print($(BENCH_MISS_PERIOD_PS) / 1000)') > $(BUILD)/misses/end_order.log 2>&1; \
	  status=$$?; grep -h "half period\|trials\|BENCH" $(BUILD)/misses/end_order.log | sed 's/^/bench misses: the bench said: /'; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BUILD)/misses/end_order.log \
	      && ! grep -q "BENCH FAIL" $(BUILD)/misses/end_order.log; then \
	    echo "bench misses: end_order passes at the grade's period: take it off the list"; exit 1; fi; \
	  grep -q "MISMATCH no trial placed a failure and a completion in one cycle" $(BUILD)/misses/end_order.log \
	    || { echo "bench misses: end_order fails for another reason"; exit 1; }; \
	  echo "bench misses: end_order still misses at the grade's period, as listed"
