# Release 2.1: spare groups in both levels of the speed grade
#
# Each level's spare stage (flow/spare.tcl, settings flow/spare_groups.tcl)
# runs on that level's routed release 2.0 database: the lane on the release
# 1.1 lane as laid out, which release 2.0 signs off, and the top on the
# grade's top. The lane is one master; its views of the grade's constraints
# are written by the release rules (tools/views.mk, RELEASE=2.1) into its own
# folder, and the top's stage reads them.
SPARE_LEVELS := rxbuf_lane_spare rxbuf_spare
SPARE_THREADS ?= $(LAYOUT_THREADS)
SPARE_LANE := $(BUILD)/rxbuf_lane_spare
SPARE_TOP := $(BUILD)/rxbuf_spare
SPARE_LANE_VIEWS := $(SPARE_LANE)/views/rxbuf_lane.lef \
    $(foreach corner,ss tt ff,$(SPARE_LANE)/views/rxbuf_lane_$(corner).lib)
spare_start_rxbuf_lane := $(BUILD)/rxbuf_lane_eco/final.odb
spare_start_rxbuf := $(BUILD)/rxbuf_1200mhz/final.odb
spare_inputs_rxbuf_lane :=
spare_inputs_rxbuf := $(SPARE_LANE_VIEWS)
spare_environment_rxbuf_lane :=
spare_environment_rxbuf := SPARE_BLOCK_DIR=$(abspath $(SPARE_LANE))

$(BUILD)/%_spare/spare.stamp: flow/spare.tcl flow/spare_groups.tcl flow/%.tcl $(LAYOUT_COMMON) \
    constraints/grade/%_flow.sdc constraints/grade/%_func.sdc /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(SPARE_THREADS) corners=$(REPAIR_CORNERS) period=$(GRADE_PERIOD_PS))

# The top's stage needs the spare lane's views, which a make run of release
# 2.1 knows; the lane's stage needs nothing of it.
$(BUILD)/%_spare/final.odb $(BUILD)/%_spare/final.def $(BUILD)/%_spare/final.v &: $$(spare_start_$$*) \
    $(BUILD)/%_spare/spare.stamp $$(spare_inputs_$$*)
	@echo "spare: $* at core_clk $(GRADE_PERIOD_PS) ps from $(spare_start_$*)"
	cd $(BUILD)/$*_spare && DESIGN_NAME=$* RESULTS_DIR=$(abspath $(BUILD)/$*_spare) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORNERS='$(REPAIR_CORNERS)' CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  SPARE_START=$(abspath $(spare_start_$*)) $(spare_environment_$*) \
	  $(LAYPNR) -threads $(SPARE_THREADS) -no_splash -exit -log spare.log $(abspath flow/spare.tcl) \
	  > /dev/null || { grep -h "^spare:" spare.log; tail -n 20 spare.log; exit 1; }
	@grep -h '^spare:' $(BUILD)/$*_spare/spare.log

# Release 3.0: spare groups in the stacked top
# The stage runs on the finished 3.0 top with its own settings and
# constraints. Its lanes are the spare lane as laid out, whose views lie in
# the spare lane's folder, so no block folder is passed.
spare_start_rxbuf_short := $(BUILD)/rxbuf_short/final.odb
spare_inputs_rxbuf_short := $(SPARE_LANE_VIEWS)
spare_environment_rxbuf_short := SPARE_SETTINGS=$(abspath flow/short/spare_groups.tcl)

$(BUILD)/rxbuf_short_spare/spare.stamp: flow/spare.tcl flow/spare_groups.tcl flow/short/spare_groups.tcl \
    flow/rxbuf_short.tcl flow/rxbuf.tcl $(LAYOUT_COMMON) constraints/short/rxbuf_flow.sdc \
    constraints/short/rxbuf_func.sdc /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(SPARE_THREADS) corners=$(REPAIR_CORNERS) period=$(GRADE_PERIOD_PS))
