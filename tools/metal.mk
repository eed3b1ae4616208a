# Release 2.2: grants_held by a metal-only change of the release 2.1 top
#
# The stage (flow/metal_eco.tcl, settings flow/metal_eco_cells.tcl) runs on
# the routed release 2.1 top and reads the spare lane's views. Synthesis of
# the release 2.2 source serves equivalence alone; the layout is never
# synthesized again.
METAL_LEVELS := rxbuf_metal
METAL_THREADS ?= $(LAYOUT_THREADS)
METAL_TOP := $(BUILD)/rxbuf_metal
METAL_START := $(BUILD)/rxbuf_spare/final.odb

# Release 2.2 sources come from the copy
$(R22_SOURCE)/rtl/%: $(R22_SOURCE)/applied.txt ;
$(R22_SOURCE)/tb/%: $(R22_SOURCE)/applied.txt ;
$(R22_SOURCE)/sim/%: $(R22_SOURCE)/applied.txt ;
$(R22_SOURCE)/model/%: $(R22_SOURCE)/applied.txt ;

# Synthesize the release 2.2 source with the release 1.1 script and settings
$(METAL_TOP)/synth.stamp: $(R22_SOURCE)/applied.txt $$(call design_list,rxbuf_metal,files) constraints/rxbuf_func.sdc \
    /opt/signoff/sdc.tcl tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_VERSION) vt=$(SYNTH_VT) boxes=$(rxbuf_blackboxes) parameters=$(rxbuf_parameters))

$(METAL_TOP)/synth.v: $(METAL_TOP)/synth.stamp $$(call synth_libs,rxbuf)
	@echo "synthesis: rxbuf with the release 2.2 patches"
	@rm -rf $(@D)/stages
	@gatesyn tools/synth.tcl rxbuf out $(@D) \
	    libs '$(call synth_libs,rxbuf)' \
	    rtl '$(call design_list,rxbuf_metal,files)' \
	    sdc constraints/rxbuf_func.sdc \
	    blackboxes '$(rxbuf_blackboxes)' \
	    parameters '$(rxbuf_parameters)' \
	    threads $(THREADS) > $(@D)/synth.log 2>&1 \
	    || { grep -h "ERROR\|synth:" $(@D)/synth.log; exit 1; }
	@cp constraints/rxbuf_func.sdc $(@D)/synth.sdc
	@grep -h "synth:" $(@D)/synth.log

# The stage
$(METAL_TOP)/metal_eco.stamp: flow/metal_eco.tcl flow/metal_eco_cells.tcl flow/rxbuf.tcl $(LAYOUT_COMMON) \
    constraints/grade/rxbuf_flow.sdc constraints/grade/rxbuf_func.sdc /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(METAL_THREADS) corners=$(REPAIR_CORNERS) period=$(GRADE_PERIOD_PS))

$(METAL_TOP)/final.odb $(METAL_TOP)/final.def $(METAL_TOP)/final.v &: $(METAL_START) $(METAL_TOP)/metal_eco.stamp \
    $(SPARE_LANE_VIEWS)
	@echo "metal eco: rxbuf at core_clk $(GRADE_PERIOD_PS) ps from $(METAL_START)"
	cd $(METAL_TOP) && DESIGN_NAME=rxbuf RESULTS_DIR=$(abspath $(METAL_TOP)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORNERS='$(REPAIR_CORNERS)' CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  METAL_ECO_START=$(abspath $(METAL_START)) METAL_ECO_BLOCK_DIR=$(abspath $(SPARE_LANE)) \
	  $(LAYPNR) -threads $(METAL_THREADS) -no_splash -exit -log metal_eco.log $(abspath flow/metal_eco.tcl) \
	  > /dev/null || { grep -h "^metal eco:" metal_eco.log; tail -n 20 metal_eco.log; exit 1; }
	@grep -h '^metal eco:' $(METAL_TOP)/metal_eco.log

# Slack through the tapped nets at the top, with the lane's views, at SS and
# FF: RELEASE=2.1 before the change, RELEASE=2.2 after it
.PHONY: tap-slack
tap-slack: $(call routed_inputs_rxbuf,ss) $(call routed_inputs_rxbuf,ff) scripts/routed_tap_slack.tcl \
    scripts/tap_slack.tcl flow/metal_eco_cells.tcl $(routed_scripts)
	@mkdir -p $(TOP_OUT)/taps
	$(call timer_run,rxbuf,ss,scripts/routed_tap_slack.tcl,$(TOP_OUT)/taps/rxbuf_ss.log,\
	  MODE_SDC=$(abspath $(call release_sdc,rxbuf,func)) TAP_SETTINGS=$(abspath flow/metal_eco_cells.tcl) \
	  TAP_OUT=$(abspath $(TOP_OUT)/taps/rxbuf_ss.tsv))
	$(call timer_run,rxbuf,ff,scripts/routed_tap_slack.tcl,$(TOP_OUT)/taps/rxbuf_ff.log,\
	  MODE_SDC=$(abspath $(call release_sdc,rxbuf,func)) TAP_SETTINGS=$(abspath flow/metal_eco_cells.tcl) \
	  TAP_OUT=$(abspath $(TOP_OUT)/taps/rxbuf_ff.tsv))
	@grep -h '^tap slack:' $(TOP_OUT)/taps/rxbuf_ss.log $(TOP_OUT)/taps/rxbuf_ff.log

# More seeds of the release 2.2 tests in the simulator, which CI runs
# Each run must end on BENCH PASS with no BENCH FAIL; the simulator's own
# warnings, which follow the bench's lines in the log, are left out.
METAL_TEST_SEEDS ?= 11 12 13
METAL_TEST ?= $(BUILD)/test/grants_held
METAL_TEST_RTL ?= $(R22_SOURCE)/rtl
.PHONY: test-grants-held
test-grants-held: r22-source
	@rm -rf $(METAL_TEST) && mkdir -p $(METAL_TEST)
	@for seed in $(METAL_TEST_SEEDS); do \
	  echo "test: grants_held and prb_count_change, seed $$seed, on the release 2.2 source"; \
	  timeout --kill-after=30 600 poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
	    -I $(R22_SOURCE)/tb -I $(R22_SOURCE)/model $(addprefix $(METAL_TEST_RTL)/,$(patsubst build/r22/source/rtl/%,%,$(call design_list,rxbuf_metal,files))) \
	    $(addprefix -v ,$(KIT_MODELS)) $(R22_SOURCE)/sim/fakeram7_256x256.v $(R22_SOURCE)/model/rxbuf_model.sv $(R22_SOURCE)/tb/rxbuf_tb.sv \
	    --top rxbuf_tb +test=grants_held,prb_count_change +seed=$$seed +period_ns=0.8333 \
	    > $(METAL_TEST)/seed_$$seed.log 2>&1; status=$$?; \
	  last=$$(grep -v '^poppy: ' $(METAL_TEST)/seed_$$seed.log | tail -n 1); echo "$$last"; \
	  if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(METAL_TEST)/seed_$$seed.log || [ "$$last" != "BENCH PASS" ]; then \
	    grep -m 5 "BENCH FAIL\|rror" $(METAL_TEST)/seed_$$seed.log; \
	    echo "test: seed $$seed failed (exit $$status)"; exit 1; fi; \
	done
	@echo "test: the release 2.2 tests passed with seeds $(METAL_TEST_SEEDS)"

# The tests must fail on the release 2.1 RTL, whose bit 6 reads 0
.PHONY: test-grants-held-probe
test-grants-held-probe: eco-source
	@if $(MAKE) --no-print-directory test-grants-held METAL_TEST_SEEDS=11 METAL_TEST=$(BUILD)/test/grants_held_probe \
	    METAL_TEST_RTL=$(ECO_SOURCE)/rtl > $(BUILD)/test/grants_held_probe.log 2>&1; then \
	  echo "probe grants_held: the tests passed on the release 2.1 RTL, a failure was expected"; exit 1; fi
	@grep -m 3 "gives grants_held 0, expected 1" $(BUILD)/test/grants_held_probe/seed_11.log > $(BUILD)/test/grants_held_probe.expected \
	  || { tail -n 5 $(BUILD)/test/grants_held_probe.log; echo "probe grants_held: failed for another reason"; exit 1; }
	@sed 's/^/probe grants_held: the tests failed on the release 2.1 RTL, as expected: /' $(BUILD)/test/grants_held_probe.expected

