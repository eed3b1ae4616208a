# Flat timing, clock regions and layout shares

LAYPNR ?= laypnr
OPENROAD ?= openroad
REPORT_BUILD ?= $(BUILD)/reports$(release_output)
REPORT_STAGE ?= final
REPORT_PARASITICS ?= extracted
REPORT_CLOCKS ?= propagated
REPORT_THREADS ?= 4
ifeq ($(RELEASE),3.0)
REPORT_FLAT_SDC ?= constraints/short/rxbuf_flat.sdc
endif
REPORT_FLAT_SDC ?= $(if $(filter 2.0 2.1 2.2 4.0,$(RELEASE)),constraints/grade/rxbuf_flat.sdc,constraints/rxbuf_flat.sdc)
REPORT_CORNERS := ss ff
REPORT_VERSION = $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)
REPORT_EXTRACTOR_VERSION = $(shell $(OPENROAD) -version 2>/dev/null | head -n 1)

# Limits
REPORT_MAX_INSERTION_PS ?= 595
REPORT_MAX_SKEW_PS ?= 100
REPORT_MAX_PAIR_SKEW_PS ?= 100
REPORT_MIN_GATED_PCT ?= 85
REPORT_TOP_UTILIZATION_PCT ?= 52
REPORT_LANE_UTILIZATION_PCT ?= 58
REPORT_UTILIZATION_BAND_PCT ?= 1
REPORT_MAX_SLVT_PCT ?= 28

# Inputs
# Routed layouts are extracted again by OpenROAD's extractor with the kit's
# rules, as sign-off extracts them, and "router" reads the router's own SPEF
# instead. Before routing, the parasitics are estimated from the placement,
# and the netlists are written from the same layouts so that both describe the
# same cells. The levels' folders follow RELEASE (checks.mk).
REPORT_TOP_LAYOUT ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).odb
REPORT_LANE_LAYOUT ?= $(RELEASE_LANE_DIR)/$(REPORT_STAGE).odb
REPORT_TOP_DEF ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).def
REPORT_LANE_DEF ?= $(RELEASE_LANE_DIR)/$(REPORT_STAGE).def
REPORT_EXTRACT_DIR ?= $(REPORT_BUILD)/extract
REPORT_EXTRACTION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
report_kit_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
report_lefs_rxbuf_lane = $(report_kit_lefs)
report_lefs_rxbuf = $(report_kit_lefs) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
    $(RELEASE_LANE_DIR)/views/rxbuf_lane.lef
report_def_rxbuf = $(REPORT_TOP_DEF)
report_def_rxbuf_lane = $(REPORT_LANE_DEF)
ifneq ($(filter extracted router,$(REPORT_PARASITICS)),)
REPORT_TOP_NETLIST ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).v
REPORT_LANE_NETLIST ?= $(RELEASE_LANE_DIR)/$(REPORT_STAGE).v
endif
# The kit has one set of extraction rules, so both corners read the same SPEF.
# The release rules (make release-spef) write their own extraction, made as
# sign-off extracts, so releases 1.1 and 2.0 read that one and extract nothing
# here. Release 2.0's lane is that of release 1.1, extracted into the grade's
# lane folder. Release 2.1's levels each have their own folder. Releases 3.0
# and 4.0 read the extraction of their output folders (LANE_OUT and TOP_OUT),
# which a stand-in top may move.
ifneq ($(filter extracted-1.1 extracted-2.1 extracted-2.2,$(REPORT_PARASITICS)-$(RELEASE)),)
REPORT_TOP_SPEF_ss ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).spef
REPORT_TOP_SPEF_ff ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).spef
REPORT_LANE_SPEF_ss ?= $(RELEASE_LANE_DIR)/$(REPORT_STAGE).spef
REPORT_LANE_SPEF_ff ?= $(RELEASE_LANE_DIR)/$(REPORT_STAGE).spef
report_made_spefs :=
else ifneq ($(filter extracted-3.0 extracted-4.0,$(REPORT_PARASITICS)-$(RELEASE)),)
REPORT_TOP_SPEF_ss ?= $(TOP_OUT)/$(REPORT_STAGE).spef
REPORT_TOP_SPEF_ff ?= $(TOP_OUT)/$(REPORT_STAGE).spef
REPORT_LANE_SPEF_ss ?= $(LANE_OUT)/$(REPORT_STAGE).spef
REPORT_LANE_SPEF_ff ?= $(LANE_OUT)/$(REPORT_STAGE).spef
report_made_spefs :=
else ifeq ($(REPORT_PARASITICS)-$(RELEASE),extracted-2.0)
REPORT_TOP_SPEF_ss ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).spef
REPORT_TOP_SPEF_ff ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).spef
REPORT_LANE_SPEF_ss ?= $(BUILD)/rxbuf_lane_1200mhz/$(REPORT_STAGE).spef
REPORT_LANE_SPEF_ff ?= $(BUILD)/rxbuf_lane_1200mhz/$(REPORT_STAGE).spef
report_made_spefs :=
else ifeq ($(REPORT_PARASITICS),extracted)
REPORT_TOP_SPEF_ss ?= $(REPORT_EXTRACT_DIR)/rxbuf.spef
REPORT_TOP_SPEF_ff ?= $(REPORT_EXTRACT_DIR)/rxbuf.spef
REPORT_LANE_SPEF_ss ?= $(REPORT_EXTRACT_DIR)/rxbuf_lane.spef
REPORT_LANE_SPEF_ff ?= $(REPORT_EXTRACT_DIR)/rxbuf_lane.spef
report_made_spefs := $(foreach level,rxbuf rxbuf_lane,$(REPORT_EXTRACT_DIR)/$(level).spef)
else ifeq ($(REPORT_PARASITICS),router)
REPORT_TOP_SPEF_ss ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).spef
REPORT_TOP_SPEF_ff ?= $(RELEASE_TOP_DIR)/$(REPORT_STAGE).spef
REPORT_LANE_SPEF_ss ?= $(RELEASE_LANE_DIR)/$(REPORT_STAGE).spef
REPORT_LANE_SPEF_ff ?= $(RELEASE_LANE_DIR)/$(REPORT_STAGE).spef
report_made_spefs :=
else ifeq ($(REPORT_PARASITICS),placement)
REPORT_TOP_NETLIST ?= $(REPORT_BUILD)/estimate/rxbuf.v
REPORT_LANE_NETLIST ?= $(REPORT_BUILD)/estimate/rxbuf_lane.v
REPORT_TOP_SPEF_ss ?= $(REPORT_BUILD)/estimate/rxbuf.spef
REPORT_TOP_SPEF_ff ?= $(REPORT_BUILD)/estimate/rxbuf.spef
REPORT_LANE_SPEF_ss ?= $(REPORT_BUILD)/estimate/rxbuf_lane.spef
REPORT_LANE_SPEF_ff ?= $(REPORT_BUILD)/estimate/rxbuf_lane.spef
report_made_spefs := $(foreach level,rxbuf rxbuf_lane,$(REPORT_BUILD)/estimate/$(level).spef)
else
$(error REPORT_PARASITICS is extracted, router or placement, not $(REPORT_PARASITICS))
endif
report_layout_rxbuf = $(REPORT_TOP_LAYOUT)
report_layout_rxbuf_lane = $(REPORT_LANE_LAYOUT)
$(call release_warn,reports,$(REPORT_TOP_LAYOUT) $(REPORT_LANE_LAYOUT) $(REPORT_TOP_NETLIST) $(REPORT_LANE_NETLIST) \
    $(foreach corner,$(REPORT_CORNERS),$(REPORT_TOP_SPEF_$(corner)) $(REPORT_LANE_SPEF_$(corner))) \
    $(if $(report_made_spefs),$(REPORT_TOP_DEF) $(REPORT_LANE_DEF) $(report_lefs_rxbuf)))
report_corner = $(subst ss,SS,$(subst ff,FF,$(1)))
report_flat_inputs = $(REPORT_TOP_NETLIST) $(REPORT_LANE_NETLIST) $(REPORT_TOP_SPEF_$(1)) \
    $(REPORT_LANE_SPEF_$(1)) $(REPORT_FLAT_SDC)
report_flat_files = $(foreach corner,$(REPORT_CORNERS),\
    $(addprefix $(REPORT_BUILD)/flat/$(corner)/,summary.txt timing.rpt sinks.tsv gates.tsv pairs.tsv crossings.tsv))
report_region_limits = --max-insertion $(REPORT_MAX_INSERTION_PS) --max-skew $(REPORT_MAX_SKEW_PS) \
    --max-pair-skew $(REPORT_MAX_PAIR_SKEW_PS) --min-gated $(REPORT_MIN_GATED_PCT)

# Input stamps
# Layouts and netlists belong to the layout flow and have no rules here. A
# stamp of their content, checked on every run, stands in for them.
# $(call report_stamp,FILES,WORDS)
define report_stamp
@mkdir -p $(@D)
@for file in $(1); do test -f $$file || { echo "reports: missing input $$file"; exit 1; }; done
@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "reports: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(REPORT_BUILD)/stamps/layout_%.stamp: FORCE
	$(call report_stamp,$(report_layout_$*),$(REPORT_VERSION))

$(REPORT_BUILD)/stamps/flat_%.stamp: FORCE $(report_made_spefs)
	$(call report_stamp,$(call report_flat_inputs,$*),$(REPORT_VERSION) clocks=$(REPORT_CLOCKS))

# The probes share the extracted parasitics, so their stamps lie beside them.
$(REPORT_EXTRACT_DIR)/%.stamp: FORCE
	$(call report_stamp,$(report_def_$*) $(report_lefs_$*) $(REPORT_EXTRACTION_RULES),$(REPORT_EXTRACTOR_VERSION))

# Parasitics extracted from the routed layout
$(REPORT_EXTRACT_DIR)/%.spef: $(REPORT_EXTRACT_DIR)/%.stamp scripts/extract_parasitics.tcl
	@echo "reports: extracting the parasitics of $* from $(report_def_$*)"
	@mkdir -p $(@D)
	cd $(@D) && LAYOUT_DEF=$(abspath $(report_def_$*)) LAYOUT_LEFS='$(abspath $(report_lefs_$*))' \
	  EXTRACTION_RULES=$(abspath $(REPORT_EXTRACTION_RULES)) SPEF_OUT=$(abspath $@) \
	  $(OPENROAD) -threads $(REPORT_THREADS) -no_splash -no_init -exit $(abspath scripts/extract_parasitics.tcl) \
	  > extract_$*.log 2>&1 || { tail -n 20 extract_$*.log; exit 1; }
	@grep '^extract:' $(@D)/extract_$*.log

# Parasitics estimated from placement
$(REPORT_BUILD)/estimate/%.spef $(REPORT_BUILD)/estimate/%.v &: $(REPORT_BUILD)/stamps/layout_%.stamp \
    scripts/estimate_parasitics.tcl flow/settings.tcl
	@echo "reports: estimating the parasitics of $* from $(report_layout_$*)"
	@mkdir -p $(@D)
	cd $(@D) && PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=$(abspath $(report_layout_$*)) \
	  SPEF_OUT=$(abspath $(@D))/$*.spef NETLIST_OUT=$(abspath $(@D))/$*.v \
	  $(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit -log estimate_$*.log \
	  $(abspath scripts/estimate_parasitics.tcl)

# Flat timing, one session a corner
# Releases 2.1 and 2.2 also give the slack through the nets that the
# metal-only change of release 2.2 taps (taps.tsv), before and after it.
report_tap_inputs := $(if $(filter 2.1 2.2,$(RELEASE)),flow/metal_eco_cells.tcl scripts/tap_slack.tcl)
$(REPORT_BUILD)/flat/%/summary.txt $(REPORT_BUILD)/flat/%/timing.rpt $(REPORT_BUILD)/flat/%/sinks.tsv \
    $(REPORT_BUILD)/flat/%/gates.tsv $(REPORT_BUILD)/flat/%/pairs.tsv $(REPORT_BUILD)/flat/%/crossings.tsv &: \
    $(REPORT_BUILD)/stamps/flat_%.stamp scripts/flat_timing.tcl scripts/clock_sinks.tcl scripts/crossing_groups.tcl \
    flow/settings.tcl $(report_tap_inputs)
	@echo "reports: flat timing at $(call report_corner,$*) with $(REPORT_CLOCKS) clocks"
	@mkdir -p $(@D)
	cd $(@D) && PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(call report_corner,$*) CLOCK_MODE=$(REPORT_CLOCKS) \
	  TOP_NETLIST=$(abspath $(REPORT_TOP_NETLIST)) LANE_NETLIST=$(abspath $(REPORT_LANE_NETLIST)) \
	  TOP_SPEF=$(abspath $(REPORT_TOP_SPEF_$*)) LANE_SPEF=$(abspath $(REPORT_LANE_SPEF_$*)) \
	  FLAT_SDC='$(abspath $(REPORT_FLAT_SDC))' $(if $(report_tap_inputs),TAP_SETTINGS=$(abspath flow/metal_eco_cells.tcl)) \
	  $(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit -log flat.log $(abspath scripts/flat_timing.tcl)

# Flat timing in shift mode, one session a corner
# Releases 3.0 and 4.0 also time the whole block as it shifts, which puts
# every root mux on scan_clk and opens every gate. The block's own shift
# constraints (rxbuf_flat_shift.sdc of the release) are read where they exist,
# else the top's shift constraints, which leave the lanes' crossings timed.
# REPORT_SHIFT=1 adds the same runs to an earlier release's flat timing
# (make shift-probe), which release 1.0 to 2.2's own checks leave out.
REPORT_SHIFT ?= $(filter 3.0 4.0,$(RELEASE))
ifneq ($(REPORT_SHIFT),)
REPORT_SHIFT_SDC ?= $(firstword $(wildcard $(RELEASE_CONSTRAINTS)/rxbuf_flat_shift.sdc) $(call release_sdc,rxbuf,shift))
report_shift_files := $(foreach corner,$(REPORT_CORNERS),\
    $(addprefix $(REPORT_BUILD)/flat_shift/$(corner)/,summary.txt timing.rpt))
report_shift_options := --shift-ss $(REPORT_BUILD)/flat_shift/ss --shift-ff $(REPORT_BUILD)/flat_shift/ff

$(REPORT_BUILD)/stamps/shift_%.stamp: FORCE $(report_made_spefs)
	$(call report_stamp,$(REPORT_TOP_NETLIST) $(REPORT_LANE_NETLIST) $(REPORT_TOP_SPEF_$*) $(REPORT_LANE_SPEF_$*) \
	  $(REPORT_SHIFT_SDC),$(REPORT_VERSION) clocks=$(REPORT_CLOCKS))

$(REPORT_BUILD)/flat_shift/%/summary.txt $(REPORT_BUILD)/flat_shift/%/timing.rpt &: $(REPORT_BUILD)/stamps/shift_%.stamp \
    scripts/flat_timing.tcl scripts/clock_sinks.tcl flow/settings.tcl
	@echo "reports: flat timing in shift mode at $(call report_corner,$*) with $(REPORT_CLOCKS) clocks"
	@mkdir -p $(@D)
	cd $(@D) && PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(call report_corner,$*) CLOCK_MODE=$(REPORT_CLOCKS) FLAT_MODE=shift \
	  TOP_NETLIST=$(abspath $(REPORT_TOP_NETLIST)) LANE_NETLIST=$(abspath $(REPORT_LANE_NETLIST)) \
	  TOP_SPEF=$(abspath $(REPORT_TOP_SPEF_$*)) LANE_SPEF=$(abspath $(REPORT_LANE_SPEF_$*)) \
	  FLAT_SDC='$(abspath $(REPORT_SHIFT_SDC))' \
	  $(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit -log flat.log $(abspath scripts/flat_timing.tcl)
endif

# Shares of each layout
$(REPORT_BUILD)/shares/%.txt: $(REPORT_BUILD)/stamps/layout_%.stamp scripts/layout_shares.tcl \
    scripts/clock_sinks.tcl flow/settings.tcl
	@echo "reports: shares of $* from $(report_layout_$*)"
	@mkdir -p $(@D)
	cd $(@D) && PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$* LAYOUT=$(abspath $(report_layout_$*)) \
	  SHARES_OUT=$(abspath $@) SHARES_WIDEN_UM=$(REPORT_WIDEN_UM_$*) \
	  $(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit -log shares_$*.log \
	  $(abspath scripts/layout_shares.tcl)

# Reports and their checks
# The checks run every time, since only the limits may have changed.
report_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
.PHONY: reports flat-timing region-table layout-shares report-probes

reports:
	@status=0; for target in flat-timing region-table layout-shares; do \
	  $(report_make) $$target || status=1; done; exit $$status

flat-timing: $(report_flat_files) $(report_shift_files)
	python3 scripts/flat_timing.py --ss $(REPORT_BUILD)/flat/ss --ff $(REPORT_BUILD)/flat/ff \
	  --out $(REPORT_BUILD)/flat_timing.rpt$(if $(report_shift_files), $(report_shift_options))

# The page in doc/ holds release 1.0's table and names the run and commit of
# its layouts. Only region-table-doc writes it, and only with REPORT_SOURCE
# set, so that a build leaves the committed page as it is.
REPORT_REGION_DOC ?= doc/region_table.rst
REPORT_SOURCE ?=
# Release 2.0 keeps the trees below the gates of release 1.1, cell for cell
# and wire for wire (its ECO stage stops otherwise), so no region's
# gate-to-leaf latency may exceed that of the release 1.1 table by more than
# REPORT_LATENCY_TOLERANCE_PS. That allows for the coupling of the signal
# wires that the ECO routes again beside a kept tree, which moved the
# extracted load of a branch by up to 2% and a region's latency by 0.5 ps.
# Release 2.1 keeps the 2.0 trees' cells and places and adds one spare flop
# to some leaf nets, which are routed again, and is held to the release 2.0
# table the same way. Release 2.2 changes no clock wire (its stage stops
# otherwise) and is held to the release 2.1 table. Release 3.0 builds every
# tree afresh in its own outline, so it has no reference. Release 4.0 also
# builds its trees afresh, but its local gates must not lengthen any region's
# tree, so each gate-to-leaf latency may be no longer than release 2.2's.
REPORT_LATENCY_REFERENCE ?= $(strip $(if $(filter 2.0,$(RELEASE)),$(BUILD)/reports_1.1/region_table.csv,\
    $(if $(filter 2.1,$(RELEASE)),$(BUILD)/reports_2.0/region_table.csv,\
    $(if $(filter 2.2,$(RELEASE)),$(BUILD)/reports_2.1/region_table.csv,\
    $(if $(filter 4.0,$(RELEASE)),$(BUILD)/reports_2.2/region_table.csv)))))
REPORT_LATENCY_TOLERANCE_PS ?= $(if $(filter 4.0,$(RELEASE)),0,1.0)
ifeq ($(RELEASE),2.0)
$(BUILD)/reports_1.1/region_table.csv:
	$(report_make) RELEASE=1.1 region-table
endif
ifeq ($(RELEASE),2.1)
$(BUILD)/reports_2.0/region_table.csv:
	$(report_make) RELEASE=2.0 region-table
endif
ifeq ($(RELEASE),2.2)
$(BUILD)/reports_2.1/region_table.csv:
	$(report_make) RELEASE=2.1 region-table
endif
ifeq ($(RELEASE),4.0)
$(BUILD)/reports_2.2/region_table.csv:
	$(report_make) RELEASE=2.2 region-table
endif
region-table: $(report_flat_files) $(REPORT_LATENCY_REFERENCE)
	python3 scripts/region_table.py --ss $(REPORT_BUILD)/flat/ss --ff $(REPORT_BUILD)/flat/ff \
	  --out $(REPORT_BUILD)/region_table $(report_region_limits) \
	  $(if $(REPORT_SOURCE),--source '$(REPORT_SOURCE)') \
	  $(if $(REPORT_LATENCY_REFERENCE),--latency-reference $(REPORT_LATENCY_REFERENCE) \
	  --latency-tolerance $(REPORT_LATENCY_TOLERANCE_PS))

# Copy a passing release 1.0 table, with its source, to the page in doc/
.PHONY: region-table-doc
region-table-doc:
	@test -n "$(strip $(REPORT_SOURCE))" \
	  || { echo "region-table-doc: set REPORT_SOURCE to the run and commit of the layouts"; exit 1; }
	@test "$(RELEASE)" = 1.0 \
	  || { echo "region-table-doc: the page holds release 1.0's table, not release $(RELEASE)'s"; exit 1; }
	$(report_make) region-table
	cp $(REPORT_BUILD)/region_table.rst $(REPORT_REGION_DOC)
	@echo "region-table-doc: wrote $(REPORT_REGION_DOC)"

layout-shares: $(REPORT_BUILD)/shares/rxbuf.txt $(REPORT_BUILD)/shares/rxbuf_lane.txt
	python3 scripts/layout_shares.py --top $(REPORT_BUILD)/shares/rxbuf.txt \
	  --lane $(REPORT_BUILD)/shares/rxbuf_lane.txt --out $(REPORT_BUILD)/layout_shares \
	  --min-gated $(REPORT_MIN_GATED_PCT) --top-utilization $(REPORT_TOP_UTILIZATION_PCT) \
	  --lane-utilization $(REPORT_LANE_UTILIZATION_PCT) --utilization-band $(REPORT_UTILIZATION_BAND_PCT) \
	  --max-slvt $(REPORT_MAX_SLVT_PCT)

# Faults that each check must catch
# Each probe runs a check on a spoiled input in a folder of its own and passes
# only if the check fails with the expected message.
# $(call report_probe,NAME,EXPECTED MESSAGE,COMMAND)
define report_probe
@echo "probe $(1): expecting \"$(2)\""
@mkdir -p $(REPORT_BUILD)/probes/$(1)
@if $(3) > $(REPORT_BUILD)/probes/$(1)/output.txt 2>&1; then \
  echo "probe $(1): the check passed, so it is blind to this fault"; exit 1; fi
@grep -h -m 3 "$(2)" $(REPORT_BUILD)/probes/$(1)/output.txt > $(REPORT_BUILD)/probes/$(1)/expected.txt \
  || { tail -n 5 $(REPORT_BUILD)/probes/$(1)/output.txt; echo "probe $(1): failed for another reason"; exit 1; }
@sed 's/^/probe $(1): failed as expected: /' $(REPORT_BUILD)/probes/$(1)/expected.txt
endef

report_probe_make = $(report_make) $(1) REPORT_BUILD=$(REPORT_BUILD)/probes/$(2) \
    REPORT_EXTRACT_DIR=$(REPORT_EXTRACT_DIR) REPORT_REGION_DOC=

# Copy both flat runs into a probe's folder, for a fault planted by hand
# $(call report_flat_copy,NAME)
define report_flat_copy
@mkdir -p $(REPORT_BUILD)/probes/$(1)/ss $(REPORT_BUILD)/probes/$(1)/ff
@for corner in ss ff; do cp $(REPORT_BUILD)/flat/$$corner/*.tsv $(REPORT_BUILD)/flat/$$corner/summary.txt \
  $(REPORT_BUILD)/probes/$(1)/$$corner/; done
endef
report_region_probe = python3 scripts/region_table.py --ss $(REPORT_BUILD)/probes/$(1)/ss \
    --ff $(REPORT_BUILD)/probes/$(1)/ff --out $(REPORT_BUILD)/probes/$(1)/table $(report_region_limits)
report_edit = awk -F'\t' -v OFS='\t' $(2) $(1) > $(1).new && mv -f $(1).new $(1)

# A bypassed lane gate leaves the local gates of release 4.0 on the ungated
# tree, where the clock trace stops before any share is counted.
report_bypass_shares = $(if $(filter 4.0,$(RELEASE)),sits on the ungated tree of core_clk,FAIL core_clk flops behind a regional gate)
report_bypass_table = $(if $(filter 4.0,$(RELEASE)),sits on the ungated tree of core_clk,L0 has no flop)

# Flops taken out of their gates by the ungated_flops probe. Most of release
# 4.0's L0 flops sit behind local gates, whose rows the table holds apart, so
# it takes the flops without a local gate from every gated row. The planted
# SRAM of release 4.0 leaves its local gate too (ungated_sram).
report_ungated_flop = $(if $(filter 4.0,$(RELEASE)),$$3 ~ /^[LB][0-3]$$/ && $$4 == "flop" && $$7 == "none" && moved < 700,$$3 == "L0" && $$4 == "flop" && moved < 700)

report-probes: $(report_flat_files) $(report_shift_files)
	$(call report_probe,slvt_limit,FAIL SLVT share,\
	  $(call report_probe_make,layout-shares,slvt_limit) REPORT_MAX_SLVT_PCT=0.5)
	$(call report_probe,wide_core,FAIL top utilization,\
	  $(call report_probe_make,layout-shares,wide_core) REPORT_WIDEN_UM_rxbuf=40)
	$(call report_probe,missing_spef,missing input,\
	  $(call report_probe_make,flat-timing,missing_spef) REPORT_TOP_SPEF_ss=$(REPORT_BUILD)/probes/missing_spef/rxbuf_ss.spef)
	$(call report_probe,wrong_spef,parasitics do not match the netlist,\
	  $(call report_probe_make,flat-timing,wrong_spef) REPORT_TOP_SPEF_ss=$(abspath $(REPORT_LANE_SPEF_ss)))
	@mkdir -p $(REPORT_BUILD)/probes/cut_spef
	@awk '{ print } /^\*END/ && ++nets == 100 { exit }' $(REPORT_LANE_SPEF_ss) \
	  > $(REPORT_BUILD)/probes/cut_spef/rxbuf_lane_ss.spef
	$(call report_probe,cut_spef,loaded nets have no parasitics,\
	  $(call report_probe_make,flat-timing,cut_spef) \
	  REPORT_LANE_SPEF_ss=$(abspath $(REPORT_BUILD))/probes/cut_spef/rxbuf_lane_ss.spef)
	@mkdir -p $(REPORT_BUILD)/probes/bypassed_gate
	cd $(REPORT_BUILD)/probes/bypassed_gate && LAYOUT=$(abspath $(REPORT_LANE_LAYOUT)) GATE=u_clock_gate.u_icg \
	  LAYOUT_OUT=$(abspath $(REPORT_BUILD))/probes/bypassed_gate/rxbuf_lane.odb \
	  $(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit -log bypass.log $(abspath scripts/bypass_clock_gate.tcl)
	$(call report_probe,bypassed_gate_shares,$(report_bypass_shares),\
	  $(call report_probe_make,layout-shares,bypassed_gate_shares) \
	  REPORT_LANE_LAYOUT=$(abspath $(REPORT_BUILD))/probes/bypassed_gate/rxbuf_lane.odb)
	$(call report_probe,bypassed_gate_table,$(report_bypass_table),\
	  $(call report_probe_make,region-table,bypassed_gate_table) REPORT_PARASITICS=placement \
	  REPORT_LANE_LAYOUT=$(abspath $(REPORT_BUILD))/probes/bypassed_gate/rxbuf_lane.odb)
	$(call report_probe,skew_limit,FAIL late skew all,\
	  python3 scripts/region_table.py --ss $(REPORT_BUILD)/flat/ss --ff $(REPORT_BUILD)/flat/ff \
	  --out $(REPORT_BUILD)/probes/skew_limit/table $(report_region_limits) --max-skew -1)
	@# A reference table whose B1 gate-to-leaf latency at SS is shorter by the
	@# tolerance and 1 ps. The table is written even where a row breaks a
	@# limit, so only a missing table stops the probe here.
	@mkdir -p $(REPORT_BUILD)/probes/latency_reference
	@rm -f $(REPORT_BUILD)/probes/latency_reference/own.csv
	@python3 scripts/region_table.py --ss $(REPORT_BUILD)/flat/ss --ff $(REPORT_BUILD)/flat/ff \
	  --out $(REPORT_BUILD)/probes/latency_reference/own $(report_region_limits) > /dev/null \
	  || test -f $(REPORT_BUILD)/probes/latency_reference/own.csv
	@python3 -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); column = rows[0].index("SS gate-to-leaf latency (ps)"); \
	  row = next(row for row in rows if row[0] == "B1"); row[column] = f"{float(row[column]) - 1 - $(REPORT_LATENCY_TOLERANCE_PS):.1f}"; \
	  csv.writer(open(sys.argv[2], "w", newline="")).writerows(rows)' \
	  $(REPORT_BUILD)/probes/latency_reference/own.csv $(REPORT_BUILD)/probes/latency_reference/reference.csv
	$(call report_probe,latency_reference,FAIL gate-to-leaf latency B1,\
	  python3 scripts/region_table.py --ss $(REPORT_BUILD)/flat/ss --ff $(REPORT_BUILD)/flat/ff \
	  --out $(REPORT_BUILD)/probes/latency_reference/table $(report_region_limits) \
	  --latency-reference $(REPORT_BUILD)/probes/latency_reference/reference.csv \
	  --latency-tolerance $(REPORT_LATENCY_TOLERANCE_PS))
	$(call report_flat_copy,unparsed_line)
	@echo "u_lane0/u_fifo.read_gray[0]/CLK core_clk L0 flop 12.0" >> $(REPORT_BUILD)/probes/unparsed_line/ff/sinks.tsv
	$(call report_probe,unparsed_line,unparsed line,$(call report_region_probe,unparsed_line))
ifeq ($(report_made_spefs),)
	@# Take the top's netlist away, since no layout is extracted here
	$(call report_probe,missing_netlist,missing input,\
	  $(call report_probe_make,flat-timing,missing_netlist) \
	  REPORT_TOP_NETLIST=$(REPORT_BUILD)/probes/missing_netlist/rxbuf.v)
else
	$(call report_probe,missing_def,missing input,\
	  $(call report_probe_make,flat-timing,missing_def) REPORT_EXTRACT_DIR=$(REPORT_BUILD)/probes/missing_def/extract \
	  REPORT_TOP_DEF=$(REPORT_BUILD)/probes/missing_def/rxbuf.def)
endif
	@# Plant one register far behind the others of its row
	$(call report_flat_copy,row_insertion)
	@$(call report_edit,$(REPORT_BUILD)/probes/row_insertion/ss/sinks.tsv,\
	  '$$3 == "B1" && $$4 == "flop" && !done { $$6 = 700; done = 1 } { print }')
	$(call report_probe,row_insertion,FAIL insertion B1,$(call report_region_probe,row_insertion))
	$(call report_flat_copy,row_skew)
	@$(call report_edit,$(REPORT_BUILD)/probes/row_skew/ff/sinks.tsv,\
	  '$$3 == "L2" && $$4 == "flop" && !done { $$6 += 120; done = 1 } { print }')
	$(call report_probe,row_skew,FAIL late skew L2,$(call report_region_probe,row_skew))
	@# Plant one register pair far apart
	$(call report_flat_copy,pair_setup_skew)
	@$(call report_edit,$(REPORT_BUILD)/probes/pair_setup_skew/ss/pairs.tsv,\
	  '$$1 == "setup" && $$3 ~ /^u_lane1\/u_expander\./ && !done { $$5 = 150; done = 1 } { print }')
	$(call report_probe,pair_setup_skew,FAIL pair setup skew L1,$(call report_region_probe,pair_setup_skew))
	$(call report_flat_copy,pair_hold_skew)
	@$(call report_edit,$(REPORT_BUILD)/probes/pair_hold_skew/ff/pairs.tsv,\
	  '$$1 == "hold" && $$3 ~ /^u_bank_group0\.u_arbiter/ && !done { $$5 = 150; done = 1 } { print }')
	$(call report_probe,pair_hold_skew,FAIL pair hold skew B0,$(call report_region_probe,pair_hold_skew))
	$(call report_flat_copy,no_pairs)
	@head -n 1 $(REPORT_BUILD)/flat/ff/pairs.tsv > $(REPORT_BUILD)/probes/no_pairs/ff/pairs.tsv
	$(call report_probe,no_pairs,pairs.tsv has no rows,$(call report_region_probe,no_pairs))
	@# Plant an enable that misses its gate
	$(call report_flat_copy,enable_setup)
	@$(call report_edit,$(REPORT_BUILD)/probes/enable_setup/ss/gates.tsv,'$$1 == "B3" { $$3 = -4.0 } { print }')
	$(call report_probe,enable_setup,FAIL enable setup slack B3,$(call report_region_probe,enable_setup))
	$(call report_flat_copy,enable_hold)
	@$(call report_edit,$(REPORT_BUILD)/probes/enable_hold/ff/gates.tsv,'$$1 == "L0" { $$4 = -4.0 } { print }')
	$(call report_probe,enable_hold,FAIL enable hold slack L0,$(call report_region_probe,enable_hold))
	@# Plant flops and an SRAM outside their gates, alike at both corners
	$(call report_flat_copy,ungated_flops)
	@for corner in ss ff; do $(call report_edit,$(REPORT_BUILD)/probes/ungated_flops/$$corner/sinks.tsv,\
	  '$(report_ungated_flop) { $$3 = "ungated"; moved++ } { print }'); done
	$(call report_probe,ungated_flops,FAIL core_clk flops behind a regional gate,\
	  $(call report_region_probe,ungated_flops))
	$(call report_flat_copy,ungated_sram)
ifeq ($(RELEASE),4.0)
	@for corner in ss ff; do folder=$(REPORT_BUILD)/probes/ungated_sram/$$corner; \
	  $(call report_edit,$$folder/sinks.tsv,-v record=$$folder/gate.txt \
	  '$$3 == "B2" && $$4 == "sram" && !done { $$3 = "ungated"; print $$7 > record; $$7 = "none"; done = 1 } { print }') \
	  && $(call report_edit,$$folder/gates.tsv,-v gate="$$(cat $$folder/gate.txt)" '$$2 != gate'); done
else
	@for corner in ss ff; do $(call report_edit,$(REPORT_BUILD)/probes/ungated_sram/$$corner/sinks.tsv,\
	  '$$3 == "B2" && $$4 == "sram" && !done { $$3 = "ungated"; done = 1 } { print }'); done
endif
	$(call report_probe,ungated_sram,FAIL SRAMs behind a regional gate,$(call report_region_probe,ungated_sram))
ifneq ($(filter 2.1 2.2 3.0 4.0,$(RELEASE)),)
	@# Tie the clock pin of one lane register that is no spare to a spare
	@# group's tie net, which the clock trace must not take for a spare flop.
	@# The pin leaves its leaf net in the parasitics too, as an inner node
	@# (99999) of the net, so that the parasitics still match the netlist.
	@mkdir -p $(REPORT_BUILD)/probes/unclocked_register
	@rm -f $(REPORT_BUILD)/probes/unclocked_register/planted.txt
	@awk -v record=$(REPORT_BUILD)/probes/unclocked_register/planted.txt \
	  '!done && /^ *(DFF|SDF|ASYNC_DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / && $$2 !~ /^spare_/ \
	  && match($$0, /\.CLK\(clknet_[A-Za-z0-9_]+\)/) { \
	    net = substr($$0, RSTART + 5, RLENGTH - 6); sub(/\.CLK\(clknet_[A-Za-z0-9_]+\)/, ".CLK(spare_0_tie_lo)"); \
	    name = $$2; sub(/^\\/, "", name); print name, net > record; done = 1 } { print }' \
	  $(REPORT_LANE_NETLIST) > $(REPORT_BUILD)/probes/unclocked_register/rxbuf_lane.v
	@read name net < $(REPORT_BUILD)/probes/unclocked_register/planted.txt \
	  && echo "probe unclocked_register: $$name CLK taken off $$net and tied low" \
	  && awk -v name="$$name" -v net="$$net" \
	  '$$1 == "*NAME_MAP" { map = 1; print; next } \
	  map && /^\*[0-9]+ / { plain = $$2; gsub(/\\/, "", plain); \
	    if (plain == name) pin = $$1 ":CLK"; if (plain == net) id = $$1; print; next } \
	  { map = 0 } $$1 == "*D_NET" { inside = $$2 == id } \
	  pin != "" && inside && $$1 == "*I" && $$2 == pin { next } \
	  pin != "" && id != "" { for (i = 1; i <= NF; i++) if ($$i == pin) $$i = id ":99999" } { print }' \
	  $(REPORT_LANE_SPEF_ss) > $(REPORT_BUILD)/probes/unclocked_register/rxbuf_lane.spef
	@! cmp -s $(REPORT_LANE_SPEF_ss) $(REPORT_BUILD)/probes/unclocked_register/rxbuf_lane.spef \
	  || { echo "probe unclocked_register: nothing planted in the parasitics"; exit 1; }
	$(call report_probe,unclocked_register,register clock pins are reached by none,\
	  $(call report_probe_make,flat-timing,unclocked_register) \
	  REPORT_LANE_NETLIST=$(abspath $(REPORT_BUILD))/probes/unclocked_register/rxbuf_lane.v \
	  REPORT_LANE_SPEF_ss=$(abspath $(REPORT_BUILD))/probes/unclocked_register/rxbuf_lane.spef \
	  REPORT_LANE_SPEF_ff=$(abspath $(REPORT_BUILD))/probes/unclocked_register/rxbuf_lane.spef)
endif
ifneq ($(filter 3.0 4.0,$(RELEASE)),)
	@# Plant a setup miss in a copy of the shift mode's run at SS, where
	@# shifting has microseconds in hand
	@mkdir -p $(REPORT_BUILD)/probes/shift_setup/ss $(REPORT_BUILD)/probes/shift_setup/ff
	@for corner in ss ff; do cp $(REPORT_BUILD)/flat_shift/$$corner/summary.txt $(REPORT_BUILD)/flat_shift/$$corner/timing.rpt \
	  $(REPORT_BUILD)/probes/shift_setup/$$corner/; done
	@sed -i 's/^setup_wns_ps .*/setup_wns_ps -1.0/' $(REPORT_BUILD)/probes/shift_setup/ss/summary.txt
	$(call report_probe,shift_setup,FAIL setup at SS shift,\
	  python3 scripts/flat_timing.py --ss $(REPORT_BUILD)/flat/ss --ff $(REPORT_BUILD)/flat/ff \
	  --shift-ss $(REPORT_BUILD)/probes/shift_setup/ss --shift-ff $(REPORT_BUILD)/probes/shift_setup/ff \
	  --out $(REPORT_BUILD)/probes/shift_setup/flat_timing.rpt)
	$(call report_probe,missing_shift_sdc,missing input,\
	  $(call report_probe_make,flat-timing,missing_shift_sdc) \
	  REPORT_SHIFT_SDC=$(REPORT_BUILD)/probes/missing_shift_sdc/rxbuf_shift.sdc)
endif
	@echo "probes: every check failed on its spoiled input"

# Clock gates planted in a copy of the lane's layout
# A gate of a local gate's name, put between the lane's regional gate and the
# demod_data flops, must be traced to region L with the lane's gating share
# unchanged. A gate of no known name behind that gate or on fe_clk, one below
# a local gate and a FIFO entry's gate behind the core_clk gate must each stop
# the trace by name.
report_plant_dir = $(REPORT_BUILD)/probes/clock_gates
report_plant_lane = $(abspath $(report_plant_dir))/lane_$(1).odb
# $(call report_plant,NAME,FROM LAYOUT,GATE,CLOCK FROM,FLOPS,ENABLE,FLOP LIMIT)
define report_plant
@mkdir -p $(report_plant_dir)
@rm -f $(REPORT_BUILD)/probes/$(1)/shares/rxbuf_lane.txt
cd $(report_plant_dir) && LAYOUT=$(strip $(2)) LAYOUT_OUT=$(call report_plant_lane,$(1)) GATE=$(strip $(3)) \
  CLOCK_FROM=$(strip $(4)) FLOPS='$(strip $(5))' ENABLE='$(strip $(6))' FLOP_LIMIT=$(strip $(7)) \
  $(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit -log plant_$(1).log $(abspath scripts/plant_clock_gate.tcl) > /dev/null
@grep '^plant:' $(report_plant_dir)/plant_$(1).log
endef
report_lane_shares = $(report_make) $(REPORT_BUILD)/probes/$(1)/shares/rxbuf_lane.txt \
    REPORT_BUILD=$(REPORT_BUILD)/probes/$(1) REPORT_LANE_LAYOUT=$(call report_plant_lane,$(1))
report_demod_flops = ^u_expander\.demod_data\[
report_demod_enable = ^u_expander\.read_valid

.PHONY: clock-sinks-probe
clock-sinks-probe: $(REPORT_BUILD)/shares/rxbuf_lane.txt
	$(call report_plant,local_gate,$(abspath $(REPORT_LANE_LAYOUT)),u_expander.u_lgate_data.u_icg,u_clock_gate.u_icg,\
	  $(report_demod_flops),$(report_demod_enable))
	@echo "probe local_gate: expecting the trace to pass with the gate below L"
	@$(call report_lane_shares,local_gate) > $(report_plant_dir)/local_gate.txt 2>&1 \
	  || { tail -n 5 $(report_plant_dir)/local_gate.txt; echo "probe local_gate: the trace refused a local gate"; exit 1; }
	@grep -h "local gate u_expander.u_lgate_data.u_icg below L on core_clk" $(report_plant_dir)/local_gate.txt \
	  || { echo "probe local_gate: the gate was not traced below L"; exit 1; }
	@planted=$$(sed -n 's/.*clocks \([0-9]*\) flops.*/\1/p' $(report_plant_dir)/plant_local_gate.log); \
	  shares=$(REPORT_BUILD)/probes/local_gate/shares/rxbuf_lane.txt; \
	  grep -qx "local_core_flops $$planted" $$shares \
	    || { echo "probe local_gate: $$shares does not count the $$planted planted flops behind the gate"; exit 1; }; \
	  grep -qx "$$(grep '^gated_core_flops ' $<)" $$shares \
	    || { echo "probe local_gate: the gated core_clk flops differ from those of $<"; exit 1; }; \
	  echo "probe local_gate: $$planted flops behind the local gate, $$(grep '^gated_core_flops ' $<) as before"
	$(call report_plant,unknown_gate,$(abspath $(REPORT_LANE_LAYOUT)),u_expander.u_mystery_gate.u_icg,u_clock_gate.u_icg,\
	  $(report_demod_flops),$(report_demod_enable))
	$(call report_probe,unknown_gate,clock gate u_expander.u_mystery_gate.u_icg sits behind the gate of region L and is no known local gate,\
	  $(call report_lane_shares,unknown_gate))
	$(call report_plant,nested_gate,$(call report_plant_lane,local_gate),u_expander.u_lgate_header.u_icg,\
	  u_expander.u_lgate_data.u_icg,$(report_demod_flops),$(report_demod_enable),16)
	$(call report_probe,nested_gate,clock gate u_expander.u_lgate_header.u_icg sits behind the local gate u_expander.u_lgate_data.u_icg,\
	  $(call report_lane_shares,nested_gate))
	$(call report_plant,misplaced_gate,$(abspath $(REPORT_LANE_LAYOUT)),u_fifo.u_lgate_entry7.u_icg,u_clock_gate.u_icg,\
	  $(report_demod_flops),$(report_demod_enable))
	$(call report_probe,misplaced_gate,local gate u_fifo.u_lgate_entry7.u_icg sits behind the gate of region L$(comma) but its name puts it below fe_clk,\
	  $(call report_lane_shares,misplaced_gate))
	$(call report_plant,unknown_fe_gate,$(abspath $(REPORT_LANE_LAYOUT)),u_fifo.u_mystery_gate.u_icg,clkbuf_0_fe_clk,\
	  ^u_fifo\.memory\[7\]\[,^u_fifo\.write_binary\[0\])
	$(call report_probe,unknown_fe_gate,clock gate u_fifo.u_mystery_gate.u_icg is no known regional or local gate,\
	  $(call report_lane_shares,unknown_fe_gate))
	@echo "probes: the clock trace took the local gate and stopped at every other planted gate"
