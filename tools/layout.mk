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

$(BUILD)/%/route.stamp: flow/route.tcl tools/routed_repair.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS) corners=$(REPAIR_CORNERS))

$(BUILD)/%/finish.stamp: flow/finish.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/%/cts.odb: $$(BUILD)/%/$$(cts_input_$$*).odb $(BUILD)/%/cts.stamp
	$(call layout_run,$*,flow/cts.tcl,CORNERS='$(REPAIR_CORNERS)')

$(BUILD)/%/routed.odb: $(BUILD)/%/cts.odb $(BUILD)/%/route.stamp
	$(call layout_run,$*,flow/route.tcl,CORNERS='$(REPAIR_CORNERS)' ROUTED_REPAIR_HOOK=$(abspath tools/routed_repair.tcl))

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

# Release 3.0 floorplan check
# The stack's placed layout is read as it lies and never built here, so that
# no layout run starts from a check. A missing layout fails.
SHORT_PLACED ?= $(BUILD)/rxbuf_short/placed.def
FLOORPLAN_PROBES ?= $(BUILD)/checks_3.0/floorplan

# $(call short_floorplan_check,FOLDER,DEF)
short_floorplan_check = cd $(1) && DESIGN_NAME=rxbuf_short RESULTS_DIR=$(abspath $(BUILD)/rxbuf_short) \
  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(abspath $(2)) \
  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log check_floorplan.log $(abspath scripts/check_floorplan.tcl)

.PHONY: check-floorplan-rxbuf_short check-floorplan-probe-rxbuf_short
check-floorplan-rxbuf_short: scripts/check_floorplan.tcl
	@test -f $(SHORT_PLACED) || { echo "check-floorplan: $(SHORT_PLACED) is missing"; exit 1; }
	$(call short_floorplan_check,$(BUILD)/rxbuf_short,$(SHORT_PLACED))

# Faults that the release 3.0 floorplan check must catch
# Each probe plants one fault in a copy of the placed DEF and passes only if
# the check fails with the expected message.
FLOORPLAN_FAULTS := length utilization channel orientation lane pin_order
floorplan_fault_length := awk '$$1 == "DIEAREA" { $$7 = 401000 } { print }'
floorplan_message_length := FAIL length 401.000 um west to east, over 400.0 um
# Drop the rows from 250 um up, which shrinks the core under the same cells.
floorplan_fault_utilization := awk '$$1 == "ROW" && $$5 >= 250000 { next } { print }'
floorplan_message_utilization := FAIL utilization .* allowed 50.0 to 53.0
# Move the west SRAM of group 3 east by 4 um, which widens the upper row's
# middle plain channel to 12.5 um.
floorplan_fault_channel := awk '$$1 == "-" && $$2 == "u_bank_group3.u_sram0.u_macro" && $$3 == "fakeram7_256x256" { $$7 += 4000 } { print }'
floorplan_message_channel := FAIL 1 plain channels over 12.0 um
floorplan_fault_orientation := awk '$$1 == "-" && $$2 == "u_bank_group2.u_sram0.u_macro" && $$3 == "fakeram7_256x256" { $$10 = "N" } { print }'
floorplan_message_orientation := FAIL 1 SRAMs turned against their bank index
floorplan_fault_lane := awk '$$1 == "-" && $$2 == "u_lane3" && $$3 == "rxbuf_lane" { $$7 += 960 } { print }'
floorplan_message_lane := FAIL 1 of 4 lanes off their group
# Swap the north ports of RE 0 of lanes 0 and 2, which share an x. The DEF is
# read twice, first to note where each pin is placed.
floorplan_fault_pin_order := awk 'NR == FNR { if ($$1 == "-") pin = $$2; if ($$1 == "+" && $$2 == "FIXED") place[pin] = $$0; next } \
  $$1 == "-" { pin = $$2 } $$1 == "+" && $$2 == "FIXED" && pin == "demod_data[0]" { $$0 = place["demod_data[768]"] } \
  $$1 == "+" && $$2 == "FIXED" && pin == "demod_data[768]" { $$0 = place["demod_data[0]"] } { print }' $(SHORT_PLACED)
floorplan_message_pin_order := FAIL pin order of .* 1 pairs out of order

check-floorplan-probe-rxbuf_short: $(foreach fault,$(FLOORPLAN_FAULTS),check-floorplan-probe-rxbuf_short-$(fault))

define floorplan_probe_rule
.PHONY: check-floorplan-probe-rxbuf_short-$(1)
check-floorplan-probe-rxbuf_short-$(1): scripts/check_floorplan.tcl
	@test -f $$(SHORT_PLACED) || { echo "probe $(1): $$(SHORT_PLACED) is missing"; exit 1; }
	@mkdir -p $$(FLOORPLAN_PROBES)/$(1)
	@$$(floorplan_fault_$(1)) $$(SHORT_PLACED) > $$(FLOORPLAN_PROBES)/$(1)/placed.def
	@! cmp -s $$(SHORT_PLACED) $$(FLOORPLAN_PROBES)/$(1)/placed.def || { echo "probe $(1): the fault changed nothing"; exit 1; }
	$$(call view_probe,$(1),$$(floorplan_message_$(1)),\
	  $$(call short_floorplan_check,$$(FLOORPLAN_PROBES)/$(1),$$(FLOORPLAN_PROBES)/$(1)/placed.def),$$(FLOORPLAN_PROBES))
endef
$(foreach fault,$(FLOORPLAN_FAULTS),$(eval $(call floorplan_probe_rule,$(fault))))

# Hold the placed layout to its constraints, supplies and macros, one session a mode
$(BUILD)/%/placed.checked: $(BUILD)/%/placed.odb flow/check_placed.tcl constraints/%_func.sdc constraints/%_shift.sdc
	$(call layout_run,$*,flow/check_placed.tcl,CHECK_MODE=func,_func)
	$(call layout_run,$*,flow/check_placed.tcl,CHECK_MODE=shift,_shift)
	@touch $@

check-placed-%: $(BUILD)/%/placed.checked ;
