# Layout rules

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_THREADS ?= 8
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANE_CORNERS ?= ss tt ff
LANE_VIEWS := $(BUILD)/rxbuf_lane/views/rxbuf_lane.lef \
    $(foreach corner,$(LANE_CORNERS),$(BUILD)/rxbuf_lane/views/rxbuf_lane_$(corner).lib)

# The early sign-off run reads the placed layout.
early_input_rxbuf_lane := $(BUILD)/rxbuf_lane/placed.def
early_input_rxbuf := $(BUILD)/rxbuf/placed.def

LAYOUT_COMMON := flow/load.tcl flow/settings.tcl
uppercase = $(shell echo $(1) | tr a-z A-Z)

# $(call layout_run,DESIGN,SCRIPT[,ENVIRONMENT,LOG SUFFIX])
define layout_run
cd $(BUILD)/$(1) && DESIGN_NAME=$(1) RESULTS_DIR=$(abspath $(BUILD)/$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(notdir $(basename $(2)))$(4).log \
  $(abspath $(2))
endef

# Stage stamps
# Each stage depends on a stamp of its scripts' content, so a fresh checkout
# redoes only the stages whose inputs changed.
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)

$(BUILD)/%/floorplan.stamp: constraints/%_flow.sdc constraints/%_func.sdc flow/floorplan.tcl flow/pins.tcl flow/%.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS))

$(BUILD)/%/taps.stamp: flow/taps.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/%/power_grid.stamp: flow/power_grid.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/%/scan_swap.stamp: flow/scan_swap.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/%/place.stamp: flow/place.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $(BUILD)/%/floorplan.stamp
	$(call layout_run,$*,flow/floorplan.tcl)

$(BUILD)/rxbuf/floorplan.odb: $(LANE_VIEWS)

$(BUILD)/%/taps.odb: $(BUILD)/%/floorplan.odb $(BUILD)/%/taps.stamp
	$(call layout_run,$*,flow/taps.tcl)

$(BUILD)/%/power_grid.odb: $(BUILD)/%/taps.odb $(BUILD)/%/power_grid.stamp
	$(call layout_run,$*,flow/power_grid.tcl)

$(BUILD)/%/scan_swap.odb: $(BUILD)/%/power_grid.odb $(BUILD)/%/scan_swap.stamp
	$(call layout_run,$*,flow/scan_swap.tcl)

$(BUILD)/%/placed.odb $(BUILD)/%/placed.def $(BUILD)/%/placed.v &: $(BUILD)/%/scan_swap.odb $(BUILD)/%/place.stamp
	$(call layout_run,$*,flow/place.tcl)

$(BUILD)/rxbuf/clock_trunk.odb: $(BUILD)/rxbuf/placed.odb flow/clock_trunk.tcl
	$(call layout_run,rxbuf,flow/clock_trunk.tcl)

# Clock tree, routing and finishing
# Hold is repaired with the slow and the fast corner loaded side by side.
REPAIR_CORNERS := SS FF
cts_input_rxbuf_lane := placed
cts_input_rxbuf := clock_trunk

$(BUILD)/%/cts.stamp: flow/cts.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS) corners=$(REPAIR_CORNERS))

$(BUILD)/%/route.stamp: flow/route.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS) corners=$(REPAIR_CORNERS))

$(BUILD)/%/finish.stamp: flow/finish.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/%/cts.odb: $$(BUILD)/%/$$(cts_input_$$*).odb $(BUILD)/%/cts.stamp
	$(call layout_run,$*,flow/cts.tcl,CORNERS='$(REPAIR_CORNERS)')

$(BUILD)/%/routed.odb: $(BUILD)/%/cts.odb $(BUILD)/%/route.stamp
	$(call layout_run,$*,flow/route.tcl,CORNERS='$(REPAIR_CORNERS)')

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v &: $(BUILD)/%/routed.odb $(BUILD)/%/finish.stamp
	$(call layout_run,$*,flow/finish.tcl)

# Write each corner's timing view in a session of its own.
$(BUILD)/rxbuf_lane/views/rxbuf_lane_%.lib: $(BUILD)/rxbuf_lane/final.odb flow/abstract.tcl constraints/rxbuf_lane_views.sdc constraints/rxbuf_lane_func.sdc
	$(call layout_run,rxbuf_lane,flow/abstract.tcl,CORNER=$(call uppercase,$*),_$*)

$(BUILD)/rxbuf_lane/views/rxbuf_lane.lef: $(BUILD)/rxbuf_lane/views/rxbuf_lane_ss.lib

picture_run = cd $(BUILD)/$* && DESIGN_NAME=$* RESULTS_DIR=$(abspath $(BUILD)/$*) \
  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(basename $(@F)) \
  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit $(abspath flow/picture.tcl)

$(BUILD)/%/placed.png: $(BUILD)/%/placed.def flow/picture.tcl
	$(picture_run)

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl
	$(picture_run)

.PHONY: clock-trunk lane-views
place-%: $(BUILD)/%/placed.def ;


picture-%: $(BUILD)/%/final.png ;

clock-trunk: $(BUILD)/rxbuf/clock_trunk.odb

lane-views: $(LANE_VIEWS)

check-floorplan-%: $(BUILD)/%/placed.def scripts/check_floorplan.tcl
	$(call layout_run,$*,scripts/check_floorplan.tcl)

# Hold the placed layout to its constraints, supplies and macros, one session a mode
$(BUILD)/%/placed.checked: $(BUILD)/%/placed.odb flow/check_placed.tcl constraints/%_func.sdc constraints/%_shift.sdc
	$(call layout_run,$*,flow/check_placed.tcl,CHECK_MODE=func,_func)
	$(call layout_run,$*,flow/check_placed.tcl,CHECK_MODE=shift,_shift)
	@touch $@

check-placed-%: $(BUILD)/%/placed.checked ;
