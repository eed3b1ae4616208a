# Release 4.0: power recovery at the grade
#
# Both levels are synthesized from the release 4.0 source against the grade's
# constraints and laid out afresh: the lane in 56 rows, the top in the strip's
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
# The top passes its EXPAND_RES_PER_CYCLE to the lanes, and the netlist
# carries it on each lane instance. The lane is hardened at its default, which
# the top's netlist must give, and the layout reads no parameters, so they are
# checked and taken off.
R40_LANE_BUILT := EXPAND_RES_PER_CYCLE=12
r40_box_check_rxbuf_power := scripts/box_parameters.py
# The stamp counts the RTL files' content, so a patch of the bench alone
# leaves the netlists as they are.
$(foreach level,$(R40_LEVELS),$(BUILD)/$(level)/synth.stamp): $(BUILD)/%/synth.stamp: \
    $$(call design_list,$$*,files) $$(r40_sdc_$$*) /opt/signoff/sdc.tcl tools/synth.tcl $$(r40_box_check_$$*) FORCE | $(R40_SOURCE)/applied.txt
	$(call content_stamp,$(SYNTH_VERSION) vt=$(SYNTH_VT) boxes=$($(r40_module_$*)_blackboxes) parameters=$($(r40_module_$*)_parameters) period=$(GRADE_PERIOD_PS)$(if $(r40_box_check_$*), built=$(R40_LANE_BUILT)))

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
	@$(if $(r40_box_check_$*),python3 $(r40_box_check_$*) $@ \
	    $(addprefix --box ,$($(r40_module_$*)_blackboxes)) $(addprefix --built ,$(R40_LANE_BUILT)) \
	    || { rm -f $@; exit 1; })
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
$(R40_TOP)/floorplan.stamp: constraints/power/rxbuf_flow.sdc constraints/grade/rxbuf_flow.sdc constraints/grade/rxbuf_func.sdc \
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

# Top built with 6 REs per cycle
# The bench's define sets the top's EXPAND_RES_PER_CYCLE, and the latency
# test runs beside normal tests for the model comparison. The workload and the
# edge grants stay out, because their drain limit of 280 cycles is met at 12
# alone.
EXPAND_6_BUILD ?= $(BUILD)/checks_4.0/expand_6
EXPAND_6_TESTS ?= expand_latency compression,back_to_back random,cross_slot
expand_6_rtl = $(call design_list,rxbuf_power,files)
.PHONY: check-expand-6
check-expand-6:
	@for file in $(expand_6_rtl) $(R40_SOURCE)/model/rxbuf_model.sv $(R40_SOURCE)/tb/rxbuf_tb.sv; do \
	  test -f $$file || { echo "6 REs per cycle: $$file is missing"; exit 1; }; done
	@mkdir -p $(EXPAND_6_BUILD); status=0; index=0; \
	for test in $(EXPAND_6_TESTS); do index=$$((index + 1)); \
	  echo "6 REs per cycle: run $$index, +test=$$test +seed=$$index"; \
	  timeout --kill-after=30 1800 poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
	    -D RXBUF_EXPAND_RES_PER_CYCLE=6 -I $(R40_SOURCE)/tb -I $(R40_SOURCE)/model \
	    $(expand_6_rtl) $(addprefix -v ,$(KIT_MODELS)) $(R40_SOURCE)/sim/fakeram7_256x256.v \
	    $(R40_SOURCE)/model/rxbuf_model.sv $(R40_SOURCE)/tb/rxbuf_tb.sv \
	    --top rxbuf_tb --seed $$index +test=$$test +seed=$$index +period_ns=0.8333 \
	    > $(EXPAND_6_BUILD)/run_$$index.log 2>&1 || status=1; \
	  grep -h "REs per cycle\|: grant of symbol\|FIGURE\|^BENCH" $(EXPAND_6_BUILD)/run_$$index.log | tail -n 8; \
	  grep -h -m 3 "^ERROR" $(EXPAND_6_BUILD)/run_$$index.log; \
	  grep -q "^BENCH PASS" $(EXPAND_6_BUILD)/run_$$index.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "6 REs per cycle: FAIL"; exit 1; fi; echo "6 REs per cycle: every run passed"

# Release 4.0 floorplan check
# The 4.0 top must drop into the place of the 2.2 top, and the 4.0 lane keeps
# the width and pins of the 2.1 lane. Both placed layouts are read as they lie
# and never built here. R40_FLOORPLAN_OPTIONS=--final adds the final DEFs.
R40_FLOORPLAN_PROBES ?= $(BUILD)/checks_4.0/floorplan
R40_FLOORPLAN_OPTIONS ?=
r40_floorplan_def_top := $(R40_TOP)/placed.def
r40_floorplan_def_lane := $(R40_LANE)/placed.def

# $(call r40_floorplan_check,OPTIONS)
r40_floorplan_check = python3 scripts/check_floorplan_power.py \
  --top-reference $(BUILD)/rxbuf_metal/final.def --lane-reference $(BUILD)/rxbuf_lane_spare/final.def \
  --sram-lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(1)

.PHONY: check-floorplan-rxbuf_power check-floorplan-probe-rxbuf_power
check-floorplan-rxbuf_power: scripts/check_floorplan_power.py
	$(call r40_floorplan_check,--top $(r40_floorplan_def_top) --lane $(r40_floorplan_def_lane) \
	  --top-final $(BUILD)/rxbuf_power_spare/final.def --lane-final $(BUILD)/rxbuf_lane_power_spare/final.def \
	  $(R40_FLOORPLAN_OPTIONS))

# Faults that the release 4.0 floorplan check must catch
# Each probe plants one fault in a copy of one placed DEF and passes only if
# the check of that level fails with the expected message.
R40_FLOORPLAN_FAULTS := moved_pin pin_order lane_rows lane_pin_x sram_moved sram_turned lane_origin \
  wide_channel open_channel outline unread_line cut_short

r40_floorplan_level_moved_pin := top
r40_floorplan_fault_moved_pin := awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
  pins && $$2 == "FIXED" && pin == "scan_in[3]" { $$5 += 480 } { print }'
r40_floorplan_message_moved_pin := FAIL top placed: 1 port moved from the 2.2 position

# Swap two neighbouring north ports. The DEF is read twice, first to note
# where each port is placed.
r40_floorplan_level_pin_order := top
r40_floorplan_fault_pin_order := awk 'NR == FNR { if ($$1 == "-") pin = $$2; if ($$1 == "+" && $$2 == "FIXED") place[pin] = $$0; next } \
  $$1 == "-" { pin = $$2 } $$1 == "+" && $$2 == "FIXED" && pin == "demod_data[0]" { $$0 = place["demod_data[1]"] } \
  $$1 == "+" && $$2 == "FIXED" && pin == "demod_data[1]" { $$0 = place["demod_data[0]"] } { print }' $(r40_floorplan_def_top)
r40_floorplan_message_pin_order := FAIL top placed: pin order differs from 2.2 on 1 side

r40_floorplan_level_lane_rows := lane
r40_floorplan_fault_lane_rows := awk '$$1 == "DIEAREA" { $$8 += 270 } { print } \
  $$1 == "ROW" && $$2 == "ROW_55" { print "ROW ROW_56 asap7sc7p5t 0 15120 N DO 3139 BY 1 STEP 54 0 ;" }'
r40_floorplan_message_lane_rows := FAIL lane placed: 57 rows, planned 56

r40_floorplan_level_lane_pin_x := lane
r40_floorplan_fault_lane_pin_x := awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
  pins && $$2 == "FIXED" && pin == "wr_valid" { $$4 += 48 } { print }'
r40_floorplan_message_lane_pin_x := FAIL lane placed: 1 pin moved in x from 2.1

# Move the west SRAM of group 0 by 1 um into its logic channel, which leaves
# every plain channel as it was.
r40_floorplan_level_sram_moved := top
r40_floorplan_fault_sram_moved := awk '$$1 == "-" && $$2 == "u_bank_group0.u_sram0.u_macro" && $$3 == "fakeram7_256x256" { $$7 += 1000 } { print }'
r40_floorplan_message_sram_moved := FAIL top placed: 1 of 16 SRAMs moved from the 2.2 place

r40_floorplan_level_sram_turned := top
r40_floorplan_fault_sram_turned := awk '$$1 == "-" && $$2 == "u_bank_group0.u_sram0.u_macro" && $$3 == "fakeram7_256x256" { $$10 = "N" } { print }'
r40_floorplan_message_sram_turned := FAIL top placed: 1 of 16 SRAMs turned from the 2.2 orientation

r40_floorplan_level_lane_origin := top
r40_floorplan_fault_lane_origin := awk '$$1 == "-" && $$2 == "u_lane2" && $$3 == "rxbuf_lane" { $$7 += 2160 } { print }'
r40_floorplan_message_lane_origin := FAIL top placed: 1 of 4 lanes off the 2.2 origin or orientation

# Move the west SRAM of group 3's east pair by 4 um, which widens the plain
# channel west of it to 12.426 um, and stretch that channel's blockage with it
# so that only the width is at fault.
r40_floorplan_level_wide_channel := top
r40_floorplan_fault_wide_channel := awk '$$1 == "-" && $$2 == "u_bank_group3.u_sram2.u_macro" && $$3 == "fakeram7_256x256" { $$7 += 4000 } \
  $$1 == "-" && $$2 == "PLACEMENT" && $$9 == 653104 { $$9 += 4000 } { print }'
r40_floorplan_message_wide_channel := FAIL top placed: 1 of 7 plain channels over 12.0 um

r40_floorplan_level_open_channel := top
r40_floorplan_fault_open_channel := awk '$$1 == "BLOCKAGES" { $$2 -= 1 } $$1 == "-" && $$2 == "PLACEMENT" && $$5 == 377568 { next } { print }'
r40_floorplan_message_open_channel := FAIL top placed: 1 of 7 plain channels without a placement blockage

r40_floorplan_level_outline := top
r40_floorplan_fault_outline := awk '$$1 == "DIEAREA" { $$7 += 54 } { print }'
r40_floorplan_message_outline := FAIL top placed: outline 740.070 x 139.050 um

r40_floorplan_level_unread_line := lane
r40_floorplan_fault_unread_line := awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
  pins && $$2 == "FIXED" && pin == "wr_valid" { $$2 = "FIXD" } { print }'
r40_floorplan_message_unread_line := FAIL lane placed: cannot read the DEF: .* pin option + FIXD is not read

r40_floorplan_level_cut_short := lane
r40_floorplan_fault_cut_short := awk 'NR <= 20000'
r40_floorplan_message_cut_short := FAIL lane placed: cannot read the DEF: .* has no END NETS

check-floorplan-probe-rxbuf_power: $(foreach fault,$(R40_FLOORPLAN_FAULTS),check-floorplan-probe-rxbuf_power-$(fault))

define r40_floorplan_probe_rule
.PHONY: check-floorplan-probe-rxbuf_power-$(1)
check-floorplan-probe-rxbuf_power-$(1): scripts/check_floorplan_power.py
	@test -f $$(r40_floorplan_def_$$(r40_floorplan_level_$(1))) \
	  || { echo "probe $(1): $$(r40_floorplan_def_$$(r40_floorplan_level_$(1))) is missing"; exit 1; }
	@mkdir -p $$(R40_FLOORPLAN_PROBES)/$(1)
	@$$(r40_floorplan_fault_$(1)) $$(r40_floorplan_def_$$(r40_floorplan_level_$(1))) > $$(R40_FLOORPLAN_PROBES)/$(1)/placed.def
	@! cmp -s $$(r40_floorplan_def_$$(r40_floorplan_level_$(1))) $$(R40_FLOORPLAN_PROBES)/$(1)/placed.def \
	  || { echo "probe $(1): the fault changed nothing"; exit 1; }
	$$(call view_probe,$(1),$$(r40_floorplan_message_$(1)),\
	  $$(call r40_floorplan_check,--level $$(r40_floorplan_level_$(1)) --$$(r40_floorplan_level_$(1)) \
	  $$(R40_FLOORPLAN_PROBES)/$(1)/placed.def),$$(R40_FLOORPLAN_PROBES))
endef
$(foreach fault,$(R40_FLOORPLAN_FAULTS),$(eval $(call r40_floorplan_probe_rule,$(fault))))

# Equivalence of the placed 4.0 lane with the 4.0 RTL
# As the 1.0 rule (tools/tools.mk), with the lane's module name, libraries
# and design list.
R40_EQ := $(REAL_BUILD)/eq/rxbuf_lane_power/placed
$(BUILD)/eq/rxbuf_lane_power/placed_equiv.stamp: $(R40_LANE)/placed.v $(call design_list,rxbuf_lane_power,files) \
    tools/eqcheck.yaml.in FORCE
	$(call content_stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) budget=$(EQUIV_BUDGET_S) placed)

$(BUILD)/eq/rxbuf_lane_power/placed_equiv.pass: $(BUILD)/eq/rxbuf_lane_power/placed_equiv.stamp $(R40_LANE)/synth.v \
    $(call layout_libs,rxbuf_lane)
	@echo "equivalence: rxbuf_lane of release 4.0, placed netlist against the RTL"
	@rm -rf $(R40_EQ) && mkdir -p $(R40_EQ)/in
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, ports = re.subn(r"\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\))", "", text, count=1); \
	    text, outputs = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text); \
	    sys.exit("equivalence: scan_out not found in the placed netlist") if ports != 1 or outputs != 1 else None; \
	    open(sys.argv[2], "w").write(text)' $(R40_LANE)/placed.v $(R40_EQ)/in/synth.v
	@cp -r $(R40_LANE)/stages $(R40_EQ)/in/stages
	@cp -l $(call layout_libs,rxbuf_lane) $(R40_EQ)/in/
	@gatesyn ref --top rxbuf_lane $(foreach lib,$(notdir $(call layout_libs,rxbuf_lane)),--lib $(R40_EQ)/in/$(lib)) \
	    --remove-port scan_out -o $(R40_EQ)/in/ref.v --findings $(R40_EQ)/in/ref.found \
	    $(call design_list,rxbuf_lane_power,files) > $(R40_EQ)/ref.log 2>&1 \
	    || { grep -h ERROR $(R40_EQ)/ref.log; exit 1; }
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(R40_EQ)/in/ref.found; \
	    then golden_x=dont_care; else golden_x=free; fi; \
	    sed -e "s|@TOP@|rxbuf_lane|" \
	    -e "s|@LIBS@|$(call quoted_list,$(notdir $(call layout_libs,rxbuf_lane)),in/)|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(call design_clocks,rxbuf_lane_power))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml.in > $(R40_EQ)/job.yaml
	@echo "constants: {scan_en: 0}" >> $(R40_EQ)/job.yaml
	@cd $(R40_EQ) && start=$$(date +%s); \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$$seconds" > eqcheck.seconds; \
	    grep -h "Verdict" eqcheck.out; \
	    echo "equivalence: rxbuf_lane of release 4.0, placed netlist exit $$status after $$seconds s"; \
	    test $$status -eq 0
	@touch $@

# CI's checks of release 4.0: the lane placed through global placement with
# equivalence on its netlist, and the top held to its constraints on its
# synthesized netlist by the early sign-off
.PHONY: test-power
test-power: r40-source
	@$(MAKE) --no-print-directory $(BUILD)/eq/rxbuf_lane_power/placed_equiv.pass $(R40_TOP)/synth.v
	@echo "test: early sign-off of the release 4.0 lane on its placed layout"
	signoff run signoff/rxbuf_lane_power.toml --early $(R40_LANE)/placed.def --out $(BUILD)/test/early_rxbuf_lane_power
	@echo "test: early sign-off of the release 4.0 top on its netlist"
	signoff run signoff/rxbuf_power.toml --early $(R40_TOP)/synth.v --out $(BUILD)/test/early_rxbuf_power

.PHONY: test-bench-r40
test-bench-r40: r40-source
	@echo "test: design, bench and coverage of both levels with the release 4.0 patches, the local gate edges and the top at 6 REs per cycle"
	signoff run signoff/rxbuf_lane_power.toml --only lock,design,bench,coverage --out $(BUILD)/test/bench_rxbuf_lane_power
	signoff run signoff/rxbuf_power.toml --only lock,design,bench,coverage --out $(BUILD)/test/bench_rxbuf_power
	@$(MAKE) --no-print-directory check-local-gates
	@$(MAKE) --no-print-directory check-expand-6

# Worst setup slack of the 4.0 top's path classes at placement and global route
R40_PATH_STAGES := placed global_route
$(foreach stage,$(R40_PATH_STAGES),$(R40_TOP)/paths_$(stage).tsv): $(R40_TOP)/paths_%.tsv: $(R40_TOP)/%.odb flow/power/paths.tcl
	$(call layout_run,rxbuf_power,flow/power/paths.tcl,PATHS_STAGE=$*,_$*)
	@grep -h '^paths:' $(R40_TOP)/paths_$*.log

.PHONY: power-paths
power-paths: $(foreach stage,$(R40_PATH_STAGES),$(R40_TOP)/paths_$(stage).tsv)
