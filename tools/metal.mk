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
