# Release 4.0: power recovery at the grade
#
# Both levels are synthesized from the release 4.0 source against the grade's
# constraints and laid out afresh: the lane in 58 rows, the top in the strip's
# outline with the 4.0 lane. The flow's stages are the strip's, read with the
# 4.0 settings (flow/rxbuf_lane_power.tcl, flow/rxbuf_power.tcl), except the
# floorplan and the clock tree, which are the release's own (flow/power).
R40_LEVELS := rxbuf_lane_power rxbuf_power
R40_LANE := $(BUILD)/rxbuf_lane_power
R40_TOP := $(BUILD)/rxbuf_power
r40_module_rxbuf_lane_power := rxbuf_lane
r40_module_rxbuf_power := rxbuf
r40_sdc_rxbuf_lane_power := constraints/grade/rxbuf_lane_func.sdc
r40_sdc_rxbuf_power := constraints/grade/rxbuf_func.sdc

$(R40_SOURCE)/rtl/%: $(R40_SOURCE)/applied.txt ;
$(R40_SOURCE)/tb/%: $(R40_SOURCE)/applied.txt ;
$(R40_SOURCE)/sim/%: $(R40_SOURCE)/applied.txt ;
$(R40_SOURCE)/model/%: $(R40_SOURCE)/applied.txt ;

# Synthesis
$(foreach level,$(R40_LEVELS),$(BUILD)/$(level)/synth.stamp): $(BUILD)/%/synth.stamp: $(R40_SOURCE)/applied.txt \
    $$(call design_list,$$*,files) $$(r40_sdc_$$*) /opt/signoff/sdc.tcl tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_VERSION) vt=$(SYNTH_VT) boxes=$($(r40_module_$*)_blackboxes) parameters=$($(r40_module_$*)_parameters) period=$(GRADE_PERIOD_PS))

$(foreach level,$(R40_LEVELS),$(BUILD)/$(level)/synth.v): $(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp \
    $$(call synth_libs,$$(r40_module_$$*))
	@echo "synthesis: $(r40_module_$*) of release 4.0 at core_clk $(GRADE_PERIOD_PS) ps"
	@rm -rf $(@D)/stages
	@CORE_PERIOD_PS=$(GRADE_PERIOD_PS) gatesyn tools/synth.tcl $(r40_module_$*) out $(@D) \
	    libs '$(call synth_libs,$(r40_module_$*))' \
	    rtl '$(call design_list,$*,files)' \
	    sdc $(r40_sdc_$*) \
	    blackboxes '$($(r40_module_$*)_blackboxes)' \
	    parameters '$($(r40_module_$*)_parameters)' \
	    threads $(THREADS) > $(@D)/synth.log 2>&1 \
	    || { grep -h "ERROR\|synth:" $(@D)/synth.log; exit 1; }
	@cp $(r40_sdc_$*) $(@D)/synth.sdc
	@grep -h "synth:" $(@D)/synth.log

.PHONY: synth-power
synth-power: $(R40_LANE)/synth.v $(R40_TOP)/synth.v

# Layout
# Every stage reads the grade's period from the environment.
$(R40_LANE)/%: export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
$(R40_TOP)/%: export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)

$(R40_LANE)/floorplan.stamp: constraints/power/rxbuf_lane_flow.sdc constraints/grade/rxbuf_lane_flow.sdc constraints/grade/rxbuf_lane_func.sdc \
    flow/power/floorplan.tcl flow/pins.tcl flow/rxbuf_lane_power.tcl flow/rxbuf_lane.tcl flow/power/local_gates.tcl \
    $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS) period=$(GRADE_PERIOD_PS))

$(R40_LANE)/floorplan.odb: $(R40_LANE)/synth.v $(R40_LANE)/floorplan.stamp
	$(call layout_run,rxbuf_lane_power,flow/power/floorplan.tcl)

$(R40_LANE)/cts.stamp: flow/power/cts.tcl flow/power/local_gates.tcl flow/rxbuf_lane_power.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS) corners=$(REPAIR_CORNERS))

$(R40_LANE)/cts.odb: $(R40_LANE)/placed.odb $(R40_LANE)/cts.stamp
	$(call layout_run,rxbuf_lane_power,flow/power/cts.tcl,CORNERS='$(REPAIR_CORNERS)')

.PHONY: place-lane-power cts-lane-power route-lane-power
place-lane-power: $(R40_LANE)/placed.odb
cts-lane-power: $(R40_LANE)/cts.odb
route-lane-power: $(R40_LANE)/final.odb

# Spare groups on the routed lane
spare_start_rxbuf_lane_power := $(R40_LANE)/final.odb
spare_inputs_rxbuf_lane_power :=
spare_environment_rxbuf_lane_power := SPARE_SETTINGS=$(abspath flow/power/spare_groups.tcl)

$(BUILD)/rxbuf_lane_power_spare/spare.stamp: flow/spare.tcl flow/spare_groups.tcl flow/power/spare_groups.tcl \
    flow/rxbuf_lane_power.tcl flow/rxbuf_lane.tcl flow/power/local_gates.tcl $(LAYOUT_COMMON) \
    constraints/power/rxbuf_lane_flow.sdc constraints/grade/rxbuf_lane_flow.sdc constraints/grade/rxbuf_lane_func.sdc \
    /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(SPARE_THREADS) corners=$(REPAIR_CORNERS) period=$(GRADE_PERIOD_PS))

# The lane's views, written by the release rules of release 4.0
R40_LANE_VIEWS := $(BUILD)/rxbuf_lane_power_spare/views/rxbuf_lane.lef \
    $(foreach corner,ss tt ff,$(BUILD)/rxbuf_lane_power_spare/views/rxbuf_lane_$(corner).lib)
.PHONY: lane-power-views
lane-power-views: $(BUILD)/rxbuf_lane_power_spare/final.odb
	@$(MAKE) --no-print-directory RELEASE=4.0 $(R40_LANE_VIEWS)

# The top's stages, with the 4.0 lane's views
$(R40_TOP)/floorplan.stamp: constraints/grade/rxbuf_flow.sdc constraints/grade/rxbuf_func.sdc \
    flow/power/floorplan.tcl flow/pins.tcl flow/rxbuf_power.tcl flow/rxbuf.tcl flow/power/local_gates.tcl \
    $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS) period=$(GRADE_PERIOD_PS))

$(R40_TOP)/floorplan.odb: $(R40_TOP)/synth.v $(R40_TOP)/floorplan.stamp $(R40_LANE_VIEWS)
	$(call layout_run,rxbuf_power,flow/power/floorplan.tcl)

$(R40_TOP)/clock_trunk.stamp: flow/clock_trunk.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS))

$(R40_TOP)/clock_trunk.odb: $(R40_TOP)/placed.odb $(R40_TOP)/clock_trunk.stamp
	$(call layout_run,rxbuf_power,flow/clock_trunk.tcl)

$(R40_TOP)/cts.stamp: flow/power/cts.tcl flow/power/local_gates.tcl flow/rxbuf_power.tcl flow/rxbuf.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(LAYOUT_THREADS) corners=$(REPAIR_CORNERS))

$(R40_TOP)/cts.odb: $(R40_TOP)/clock_trunk.odb $(R40_TOP)/cts.stamp
	$(call layout_run,rxbuf_power,flow/power/cts.tcl,CORNERS='$(REPAIR_CORNERS)')

.PHONY: place-power trunk-power cts-power route-power
place-power: $(R40_TOP)/placed.odb
trunk-power: $(R40_TOP)/clock_trunk.odb
cts-power: $(R40_TOP)/cts.odb
route-power: $(R40_TOP)/final.odb

# Spare groups on the finished top
spare_start_rxbuf_power := $(R40_TOP)/final.odb
spare_inputs_rxbuf_power := $(R40_LANE_VIEWS)
spare_environment_rxbuf_power := SPARE_SETTINGS=$(abspath flow/power/spare_groups.tcl)

$(BUILD)/rxbuf_power_spare/spare.stamp: flow/spare.tcl flow/spare_groups.tcl flow/power/spare_groups.tcl \
    flow/rxbuf_power.tcl flow/rxbuf.tcl flow/power/local_gates.tcl $(LAYOUT_COMMON) \
    constraints/grade/rxbuf_flow.sdc constraints/grade/rxbuf_func.sdc /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(SPARE_THREADS) corners=$(REPAIR_CORNERS) period=$(GRADE_PERIOD_PS))

# Local gate edges
# The local gate bench wraps the top's bench and counts every local gate's
# edges against its group's load cycles, in the simulator on the RTL. The
# source is read as it lies, so that a fault planted in it is what runs.
LOCAL_GATE_BUILD ?= $(BUILD)/checks_4.0/local_gates
LOCAL_GATE_TESTS ?= +test=parked_follow,workload +test=core_reset,ring_reset,hops,reset_after_last
local_gate_rtl = $(call design_list,rxbuf_power,files)
.PHONY: check-local-gates
check-local-gates:
	@for file in $(local_gate_rtl) $(R40_SOURCE)/tb/rxbuf_local_gate_tb.sv $(R40_SOURCE)/tb/rxbuf_tb.sv; do \
	  test -f $$file || { echo "local gate edges: $$file is missing"; exit 1; }; done
	@mkdir -p $(LOCAL_GATE_BUILD); status=0; index=0; \
	for test in $(LOCAL_GATE_TESTS); do index=$$((index + 1)); \
	  echo "local gate edges: run $$index, $$test"; \
	  timeout --kill-after=30 1800 poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
	    -I $(R40_SOURCE)/tb -I $(R40_SOURCE)/model $(local_gate_rtl) $(addprefix -v ,$(KIT_MODELS)) \
	    $(R40_SOURCE)/sim/fakeram7_256x256.v $(R40_SOURCE)/model/rxbuf_model.sv $(R40_SOURCE)/tb/rxbuf_tb.sv \
	    $(R40_SOURCE)/tb/rxbuf_local_gate_tb.sv --top rxbuf_local_gate_tb $$test +period_ns=0.8333 \
	    > $(LOCAL_GATE_BUILD)/run_$$index.log 2>&1 || status=1; \
	  grep -h "local gate edges\|SRAM edges: 16\|^BENCH" $(LOCAL_GATE_BUILD)/run_$$index.log | grep -v "^ERROR" | tail -n 4; \
	  grep -h -m 3 "^ERROR" $(LOCAL_GATE_BUILD)/run_$$index.log; \
	  grep -q "^BENCH PASS" $(LOCAL_GATE_BUILD)/run_$$index.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "local gate edges: FAIL"; exit 1; fi; echo "local gate edges: every gate passed one edge per load"
