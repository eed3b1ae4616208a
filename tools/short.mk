# Release 3.0: the derivative for a 400 um slot
#
# The top is synthesized from the release 2.2 source against the grade's
# constraints and laid out afresh in the stacked outline (flow/rxbuf_short.tcl,
# constraints/short). Its four lanes are the release 2.1 lane as laid out.
SHORT_LEVELS := rxbuf_lane_short rxbuf_short
SHORT_THREADS ?= $(LAYOUT_THREADS)
SHORT_TOP := $(BUILD)/rxbuf_short
SHORT_SDC := constraints/short/rxbuf_func.sdc

# Synthesis
$(SHORT_TOP)/synth.stamp: $(R22_SOURCE)/applied.txt $$(call design_list,rxbuf_short,files) $(SHORT_SDC) \
    /opt/signoff/sdc.tcl tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_VERSION) vt=$(SYNTH_VT) boxes=$(rxbuf_blackboxes) parameters=$(rxbuf_parameters) period=$(GRADE_PERIOD_PS))

$(SHORT_TOP)/synth.v: $(SHORT_TOP)/synth.stamp $$(call synth_libs,rxbuf)
	@echo "synthesis: rxbuf of release 3.0 at core_clk $(GRADE_PERIOD_PS) ps"
	@rm -rf $(@D)/stages
	@CORE_PERIOD_PS=$(GRADE_PERIOD_PS) gatesyn tools/synth.tcl rxbuf out $(@D) \
	    libs '$(call synth_libs,rxbuf)' \
	    rtl '$(call design_list,rxbuf_short,files)' \
	    sdc $(SHORT_SDC) \
	    blackboxes '$(rxbuf_blackboxes)' \
	    parameters '$(rxbuf_parameters)' \
	    threads $(THREADS) > $(@D)/synth.log 2>&1 \
	    || { grep -h "ERROR\|synth:" $(@D)/synth.log; exit 1; }
	@cp $(SHORT_SDC) $(@D)/synth.sdc
	@grep -h "synth:" $(@D)/synth.log

.PHONY: synth-short
synth-short: $(SHORT_TOP)/synth.v

# Layout
# The stages up to the finished top are the strip's (tools/layout.mk), with
# the floorplan and the clock trunk of the stack. Every stage reads the
# grade's period from the environment.
SHORT_LANE := $(BUILD)/rxbuf_lane_spare
SHORT_LANE_VIEWS := $(SHORT_LANE)/views/rxbuf_lane.lef \
    $(foreach corner,ss tt ff,$(SHORT_LANE)/views/rxbuf_lane_$(corner).lib)
cts_input_rxbuf_short := clock_trunk
$(SHORT_TOP)/%: export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)

$(SHORT_TOP)/floorplan.stamp: constraints/short/rxbuf_flow.sdc $(SHORT_SDC) flow/short/floorplan.tcl flow/short/pins.tcl \
    flow/rxbuf_short.tcl flow/rxbuf.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(SHORT_THREADS) period=$(GRADE_PERIOD_PS))

$(SHORT_TOP)/floorplan.odb: $(SHORT_TOP)/synth.v $(SHORT_TOP)/floorplan.stamp $(SHORT_LANE_VIEWS)
	$(call layout_run,rxbuf_short,flow/short/floorplan.tcl)

$(SHORT_TOP)/clock_trunk.stamp: flow/short/clock_trunk.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(SHORT_THREADS))

$(SHORT_TOP)/clock_trunk.odb: $(SHORT_TOP)/placed.odb $(SHORT_TOP)/clock_trunk.stamp
	$(call layout_run,rxbuf_short,flow/short/clock_trunk.tcl)

.PHONY: place-short trunk-short route-short
place-short: $(SHORT_TOP)/placed.odb
trunk-short: $(SHORT_TOP)/clock_trunk.odb
route-short: $(SHORT_TOP)/final.odb

# Worst setup slack of the stack's path classes at a stage
SHORT_PATH_STAGES := placed global_route
$(foreach stage,$(SHORT_PATH_STAGES),$(SHORT_TOP)/paths_$(stage).tsv): $(SHORT_TOP)/paths_%.tsv: $(SHORT_TOP)/%.odb flow/short/paths.tcl
	$(call layout_run,rxbuf_short,flow/short/paths.tcl,PATHS_STAGE=$*,_$*)
	@grep -h '^paths:' $(SHORT_TOP)/paths_$*.log

.PHONY: short-paths
short-paths: $(foreach stage,$(SHORT_PATH_STAGES),$(SHORT_TOP)/paths_$(stage).tsv)
