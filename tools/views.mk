# Views, hand-off constraints and the view check

# Release 1.0 top views
TOP_CORNERS ?= ss tt ff
TOP_VIEWS := $(BUILD)/rxbuf/views/rxbuf.lef \
    $(foreach corner,$(TOP_CORNERS),$(BUILD)/rxbuf/views/rxbuf_$(corner).lib)

$(BUILD)/rxbuf/views.stamp: flow/top_views.tcl flow/abstract.tcl flow/rxbuf.tcl $(LAYOUT_COMMON) \
    constraints/rxbuf_views.sdc constraints/rxbuf_func.sdc FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

# Write each corner's timing view in a session of its own
# The top holds the lanes as their views, so each corner reads the lane's view
# of the same corner.
$(BUILD)/rxbuf/views/rxbuf_%.lib: $(BUILD)/rxbuf/final.odb $(BUILD)/rxbuf/views.stamp \
    $(BUILD)/rxbuf_lane/views/rxbuf_lane_%.lib $(BUILD)/rxbuf_lane/views/rxbuf_lane.lef
	$(call layout_run,rxbuf,flow/top_views.tcl,CORNER=$(call uppercase,$*),_$*)

$(BUILD)/rxbuf/views/rxbuf.lef: $(BUILD)/rxbuf/views/rxbuf_ss.lib

.PHONY: top-views lane-views-release release-views release-spef release-sdc check-views check-views-probe \
    check-handoff-sdc check-handoff-sdc-probe
top-views: $(TOP_VIEWS)

# Release 1.1 layouts
# LANE_DIR and TOP_DIR hold each level's final.def, final.odb, final.v and
# final.gds. LANE_OUT and TOP_OUT receive what is made from them: the
# extracted final.spef, the views in views/ and the hand-off constraints in
# sdc/. Both default to the ECO stage's folders. To try the rules on other
# layouts, such as those of release 1.0, point LANE_DIR and TOP_DIR at them
# and the outputs elsewhere.
#
# Release 2.0 (RELEASE=2.0) reads the release 1.1 lane as laid out and the
# speed grade's top, and writes the lane's views, the parasitics and the
# hand-off constraints of the grade's constraints into folders of its own.
# The grade's constraints take core_clk's period from CORE_PERIOD_PS, which
# the grade's sign-off configuration sets (GRADE_PERIOD_PS in the Makefile).
#
# Release 2.1 (RELEASE=2.1) reads the spare lane and the spare top, each laid
# out in its own folder, which also receives its parasitics, views and
# hand-off constraints; its constraints are the grade's.
#
# Release 2.2 (RELEASE=2.2) reads the spare lane of release 2.1 and the
# metal-only top, with the grade's constraints.
#
# Release 3.0 (RELEASE=3.0) reads the same spare lane and the stacked top
# after its spare stage, at the grade's period, with the stack's constraints.
# The lane's own constraints split the port budgets for the stack, so its
# parasitics, views and hand-off constraints go into a folder of their own.
ifeq ($(RELEASE),2.0)
LANE_DIR ?= $(BUILD)/rxbuf_lane_eco
LANE_OUT ?= $(BUILD)/rxbuf_lane_1200mhz
TOP_DIR ?= $(BUILD)/rxbuf_1200mhz
RELEASE_CONSTRAINTS := constraints/grade
export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
else ifeq ($(RELEASE),2.1)
LANE_DIR ?= $(BUILD)/rxbuf_lane_spare
LANE_OUT ?= $(BUILD)/rxbuf_lane_spare
TOP_DIR ?= $(BUILD)/rxbuf_spare
RELEASE_CONSTRAINTS := constraints/grade
export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
else ifeq ($(RELEASE),2.2)
LANE_DIR ?= $(BUILD)/rxbuf_lane_spare
LANE_OUT ?= $(BUILD)/rxbuf_lane_spare
TOP_DIR ?= $(BUILD)/rxbuf_metal
RELEASE_CONSTRAINTS := constraints/grade
export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
else ifeq ($(RELEASE),3.0)
LANE_DIR ?= $(BUILD)/rxbuf_lane_spare
LANE_OUT ?= $(BUILD)/rxbuf_lane_short
TOP_DIR ?= $(BUILD)/rxbuf_short_spare
RELEASE_CONSTRAINTS := constraints/short
export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
else ifeq ($(RELEASE),4.0)
LANE_DIR ?= $(BUILD)/rxbuf_lane_power_spare
LANE_OUT ?= $(BUILD)/rxbuf_lane_power_spare
TOP_DIR ?= $(BUILD)/rxbuf_power_spare
RELEASE_CONSTRAINTS := constraints/grade
RELEASE_MODE_CONSTRAINTS := constraints/power
export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
else
RELEASE_CONSTRAINTS := constraints
endif
# A mode's constraints of the release; the grade keeps the shift mode's.
release_sdc = $(firstword $(wildcard $(RELEASE_CONSTRAINTS)/$(1)_$(2).sdc) constraints/$(1)_$(2).sdc)
# The constraints that sign-off times a mode with. Release 4.0's top sources
# the grade's and adds case analysis (constraints/power). The view rules keep
# reading the grade's file, because they take its clocks and loads line by
# line and a sourced file has none.
RELEASE_MODE_CONSTRAINTS ?=
release_mode_sdc = $(firstword $(wildcard $(addsuffix /$(1)_$(2).sdc,$(RELEASE_MODE_CONSTRAINTS))) $(call release_sdc,$(1),$(2)))
LANE_DIR ?= $(BUILD)/rxbuf_lane_eco
TOP_DIR ?= $(BUILD)/rxbuf_eco
LANE_OUT ?= $(LANE_DIR)
TOP_OUT ?= $(TOP_DIR)
RELEASE_THREADS ?= 4
RELEASE_CORNERS := ss tt ff
RELEASE_MODES := func shift

# Refuse to write into the release 1.0 folders, whose SPEF and views the 1.0
# layouts and hand-off read.
ifneq ($(filter $(abspath $(BUILD)/rxbuf_lane $(BUILD)/rxbuf),$(abspath $(LANE_OUT) $(TOP_OUT))),)
$(error LANE_OUT and TOP_OUT must not name the release 1.0 folders $(BUILD)/rxbuf_lane and $(BUILD)/rxbuf)
endif
ifeq ($(abspath $(LANE_OUT)),$(abspath $(TOP_OUT)))
$(error LANE_OUT and TOP_OUT must differ)
endif
# The finished 3.0 top without spares holds the router's own SPEF as
# final.spef, so a run that reads that top as a stand-in must write elsewhere.
ifeq ($(abspath $(TOP_OUT)),$(abspath $(BUILD)/rxbuf_short))
$(error TOP_OUT must not be $(BUILD)/rxbuf_short, whose final.spef is the router's: set TOP_OUT to a folder of its own)
endif

RELEASE_LANE_VIEWS := $(LANE_OUT)/views/rxbuf_lane.lef \
    $(foreach corner,$(RELEASE_CORNERS),$(LANE_OUT)/views/rxbuf_lane_$(corner).lib)
RELEASE_TOP_VIEWS := $(TOP_OUT)/views/rxbuf.lef \
    $(foreach corner,$(RELEASE_CORNERS),$(TOP_OUT)/views/rxbuf_$(corner).lib)
RELEASE_SDCS = $(foreach mode,$(RELEASE_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(LANE_OUT)/sdc/rxbuf_lane_$(mode)_$(corner).sdc $(TOP_OUT)/sdc/rxbuf_$(mode)_$(corner).sdc))
release_kit_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
release_sram_lef := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
release_sram_lib := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
release_extraction_rules := $(PLATFORM_DIR)/rcx_patterns.rules
release_layout_rxbuf_lane := $(addprefix $(LANE_DIR)/final.,def odb v)
release_layout_rxbuf := $(addprefix $(TOP_DIR)/final.,def odb v)
release_extract_lefs_rxbuf_lane := $(release_kit_lefs)
release_extract_lefs_rxbuf := $(release_kit_lefs) $(release_sram_lef) $(LANE_OUT)/views/rxbuf_lane.lef
RELEASE_EXTRACTOR_VERSION = $(shell $(OPENROAD) -version 2>/dev/null | head -n 1)

# The ECO, grade and spare stages build the layouts in their own folders. Layouts anywhere else
# are only read, so no rule of the 1.0 flow runs for them. Release 3.0 reads
# all its layouts and GDS files, the 2.1 lane's included, and builds none of
# them (make layout-rxbuf_short does), so that no layout stage starts from
# its checks or its hand-off.
release_made = $(if $(filter 3.0,$(RELEASE)),,$(if $(filter $(abspath $(BUILD)/$(1)_eco $(BUILD)/$(1)_1200mhz $(BUILD)/$(1)_spare $(BUILD)/$(1)_metal $(BUILD)/$(1)_power_spare),$(abspath $(2))),$(2)/final.odb))
release_gds = $(if $(filter 3.0,$(RELEASE)),,$(if $(filter $(abspath $(BUILD)/$(1)_eco $(BUILD)/$(1)_1200mhz $(BUILD)/$(1)_spare $(BUILD)/$(1)_metal $(BUILD)/$(1)_power_spare),$(abspath $(2))),$(2)/final.gds))

# Input stamps
# $(call release_stamp,FILES,WORDS)
define release_stamp
@mkdir -p $(@D)
@for file in $(1); do test -f $$file || { echo "release: missing input $$file"; exit 1; }; done
@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "release: inputs of $@ changed"; fi
endef

$(LANE_OUT)/layout.stamp: FORCE $(call release_made,rxbuf_lane,$(LANE_DIR))
	$(call release_stamp,$(release_layout_rxbuf_lane),$(LAYOUT_VERSION))

$(TOP_OUT)/layout.stamp: FORCE $(call release_made,rxbuf,$(TOP_DIR))
	$(call release_stamp,$(release_layout_rxbuf),$(LAYOUT_VERSION))

$(LANE_OUT)/extract.stamp: FORCE $(call release_made,rxbuf_lane,$(LANE_DIR))
	$(call release_stamp,$(LANE_DIR)/final.def $(release_extract_lefs_rxbuf_lane) \
	  $(release_extraction_rules) scripts/extract_parasitics.tcl,$(RELEASE_EXTRACTOR_VERSION))

$(TOP_OUT)/extract.stamp: FORCE $(call release_made,rxbuf,$(TOP_DIR)) $(LANE_OUT)/views/rxbuf_lane.lef
	$(call release_stamp,$(TOP_DIR)/final.def $(release_extract_lefs_rxbuf) \
	  $(release_extraction_rules) scripts/extract_parasitics.tcl,$(RELEASE_EXTRACTOR_VERSION))

# Parasitics
# Each level is extracted from its DEF with the kit's rules and sign-off's via
# resistances. The views, the hand-off, the view check and the hand-off
# constraints all read this SPEF, never the router's own.
# $(call release_extract,LEVEL,LAYOUT FOLDER,LEFS)
define release_extract
@echo "release: extracting $(1) from $(2)/final.def"
cd $(@D) && LAYOUT_DEF=$(abspath $(2)/final.def) LAYOUT_LEFS='$(abspath $(3))' \
  EXTRACTION_RULES=$(abspath $(release_extraction_rules)) SPEF_OUT=$(abspath $@) \
  $(OPENROAD) -threads $(RELEASE_THREADS) -no_splash -no_init -exit $(abspath scripts/extract_parasitics.tcl) \
  > extract.log 2>&1 || { tail -n 20 extract.log; exit 1; }
@grep '^extract:' $(@D)/extract.log
endef

$(LANE_OUT)/final.spef: $(LANE_OUT)/extract.stamp
	$(call release_extract,rxbuf_lane,$(LANE_DIR),$(release_extract_lefs_rxbuf_lane))

$(TOP_OUT)/final.spef: $(TOP_OUT)/extract.stamp
	$(call release_extract,rxbuf,$(TOP_DIR),$(release_extract_lefs_rxbuf))

# Views
# The 1.0 view scripts read final.odb and final.spef from their results folder
# and the lane's views from ../rxbuf_lane/views beside it. Each level therefore
# runs in a session folder of links: the layout, the extracted SPEF, the views
# folder and, for the top, the lane's output folder.
$(LANE_OUT)/views.stamp: flow/abstract.tcl flow/rxbuf_lane.tcl $(LAYOUT_COMMON) \
    $(call release_sdc,rxbuf_lane,views) $(call release_sdc,rxbuf_lane,func) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(TOP_OUT)/views.stamp: flow/top_views.tcl flow/abstract.tcl flow/rxbuf.tcl $(LAYOUT_COMMON) \
    $(call release_sdc,rxbuf,views) $(call release_sdc,rxbuf,func) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

# $(call release_views,LEVEL,SCRIPT,CORNER,LAYOUT FOLDER,OUTPUT FOLDER)
define release_views
@echo "release: $(1) view at $(call uppercase,$(3)) from $(4)/final.odb and $(5)/final.spef"
@mkdir -p $(5)/session/$(1) $(5)/views
@ln -sfn $(abspath $(4)/final.odb) $(5)/session/$(1)/final.odb
@ln -sfn $(abspath $(5)/final.spef) $(5)/session/$(1)/final.spef
@ln -sfn $(abspath $(5)/views) $(5)/session/$(1)/views
$(if $(filter rxbuf,$(1)),@ln -sfn $(abspath $(LANE_OUT)) $(5)/session/rxbuf_lane)
cd $(5)/session/$(1) && DESIGN_NAME=$(1) RESULTS_DIR=$(abspath $(5)/session/$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
  CORNER=$(call uppercase,$(3)) VIEWS_SDC=$(abspath $(call release_sdc,$(1),views)) \
  $(LAYPNR) -threads $(RELEASE_THREADS) -no_splash -exit -log ../views_$(3).log \
  $(abspath $(2)) > /dev/null || { tail -n 20 $(abspath $(5))/session/views_$(3).log; exit 1; }
@grep -h '^Wrote\|^Abstract:' $(5)/session/views_$(3).log
endef

$(LANE_OUT)/views/rxbuf_lane_%.lib: $(LANE_OUT)/final.spef $(LANE_OUT)/layout.stamp $(LANE_OUT)/views.stamp
	$(call release_views,rxbuf_lane,flow/abstract.tcl,$*,$(LANE_DIR),$(LANE_OUT))

$(LANE_OUT)/views/rxbuf_lane.lef: $(LANE_OUT)/views/rxbuf_lane_ss.lib

# Put the late delay of each port's net back into the setup tables
# write_timing_model keeps the wire from an input port to its first cells at
# its zero-slew delay. The timer's late delay on that wire grows with the
# port's slew towards the Elmore delay, by up to 7.2 ps on the 12 to 16 fF
# nets of the fft_* inputs, so the written setup would be optimistic. The
# growth is timed on the same netlist, lane views and SPEF that the view is
# written from, and added to each constrained-slew column. Hold needs nothing,
# since the early wire delay does not depend on slew.
# $(call correct_view_setup,LEVEL,CORNER,LAYOUT FOLDER,OUTPUT FOLDER,BLOCK LIBS)
define correct_view_setup
@mkdir -p $(4)/views/written
@mv -f $(4)/views/$(1)_$(2).lib $(4)/views/written/$(1)_$(2).lib
cd $(4)/session && PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call uppercase,$(2)) \
  NETLIST=$(abspath $(3)/final.v) SPEF=$(abspath $(4)/final.spef) BLOCK_LIBS='$(abspath $(5))' \
  FUNC_SDC=$(abspath $(call release_sdc,$(1),func)) OUT=$(abspath $(4)/views/written/$(1)_$(2)_wires.tsv) \
  SLEWS="$$(python3 $(abspath scripts/correct_view_setup.py) slews --lib $(abspath $(4)/views/written/$(1)_$(2).lib))" \
  $(LAYPNR) -threads $(RELEASE_THREADS) -no_splash -exit -log port_wires_$(2).log \
  $(abspath scripts/port_wire_delays.tcl) > /dev/null || { tail -n 20 $(abspath $(4))/session/port_wires_$(2).log; exit 1; }
@grep -h '^port wires:' $(4)/session/port_wires_$(2).log
python3 scripts/correct_view_setup.py patch --lib $(4)/views/written/$(1)_$(2).lib \
  --wires $(4)/views/written/$(1)_$(2)_wires.tsv --out $(4)/views/$(1)_$(2).lib
endef

$(TOP_OUT)/views/rxbuf_%.lib: $(TOP_OUT)/final.spef $(TOP_OUT)/layout.stamp $(TOP_OUT)/views.stamp \
    $(LANE_OUT)/views/rxbuf_lane_%.lib $(LANE_OUT)/views/rxbuf_lane.lef \
    scripts/port_wire_delays.tcl scripts/correct_view_setup.py
	$(call release_views,rxbuf,flow/top_views.tcl,$*,$(TOP_DIR),$(TOP_OUT))
	$(call correct_view_setup,rxbuf,$*,$(TOP_DIR),$(TOP_OUT),$(LANE_OUT)/views/rxbuf_lane_$*.lib)

$(TOP_OUT)/views/rxbuf.lef: $(TOP_OUT)/views/rxbuf_ss.lib

lane-views-release: $(RELEASE_LANE_VIEWS)
release-spef: $(LANE_OUT)/final.spef $(TOP_OUT)/final.spef
release-views: $(RELEASE_LANE_VIEWS) $(RELEASE_TOP_VIEWS)

# Hand-off constraints
# Each mode's constraints are read on the routed netlist with the extracted
# parasitics at each corner, as sign-off reads them, and written out by the
# timer, so every port delay stands as a number against a named reference pin
# and nothing is sourced. Sign-off picks the reference pins at each corner
# alone, and the picks differ between SS and FF, so each corner has its own
# file.
HANDOFF_SDC_CORNERS ?= ss ff
HANDOFF_SDC_TOLERANCE_PS ?= 0.1
# Timer sessions on a routed level, by level and corner
routed_rxbuf_lane = LEVEL=rxbuf_lane NETLIST=$(abspath $(LANE_DIR)/final.v) SPEF=$(abspath $(LANE_OUT)/final.spef) \
  BLOCK_LEFS= BLOCK_LIBS=
routed_rxbuf = LEVEL=rxbuf NETLIST=$(abspath $(TOP_DIR)/final.v) SPEF=$(abspath $(TOP_OUT)/final.spef) \
  BLOCK_LEFS='$(abspath $(release_sram_lef) $(LANE_OUT)/views/rxbuf_lane.lef)' \
  BLOCK_LIBS='$(abspath $(release_sram_lib) $(LANE_OUT)/views/rxbuf_lane_$(1).lib)'
routed_inputs_rxbuf_lane = $(LANE_OUT)/layout.stamp $(LANE_OUT)/final.spef
routed_inputs_rxbuf = $(TOP_OUT)/layout.stamp $(TOP_OUT)/final.spef $(LANE_OUT)/views/rxbuf_lane.lef \
  $(LANE_OUT)/views/rxbuf_lane_$(1).lib
release_out_rxbuf_lane = $(LANE_OUT)
release_out_rxbuf = $(TOP_OUT)
routed_scripts := scripts/routed_session.tcl flow/settings.tcl

# $(call timer_run,LEVEL,CORNER,SCRIPT,LOG,ENVIRONMENT)
define timer_run
cd $(dir $(4)) && PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(call uppercase,$(2)) $(call routed_$(1),$(2)) $(5) \
  $(OPENROAD) -threads $(RELEASE_THREADS) -no_splash -no_init -exit $(abspath $(3)) > $(abspath $(4)) 2>&1 \
  || { grep -v 'STA-1212' $(abspath $(4)) | tail -n 20; exit 1; }
endef

define handoff_sdc_rules
$(release_out_$(1))/sdc/$(1)_$(2)_$(3).sdc: $(call routed_inputs_$(1),$(3)) $(call release_sdc,$(1),$(2)) \
    $(call release_mode_sdc,$(1),$(2)) scripts/write_handoff_sdc.tcl $(routed_scripts)
	@echo "handoff sdc: $(1) $(2) at $(call uppercase,$(3))"
	@mkdir -p $$(@D)
	$$(call timer_run,$(1),$(3),scripts/write_handoff_sdc.tcl,$$(@D)/write_$(2)_$(3).log,\
	  MODE=$(2) MODE_SDC=$(abspath $(call release_mode_sdc,$(1),$(2))) SDC_OUT=$$(abspath $$@))
	@grep -h '^handoff sdc:' $$(@D)/write_$(2)_$(3).log

endef

# $(call handoff_check_rules,LEVEL,MODE,CORNER)
define handoff_check_rules
$(release_out_$(1))/sdc/check/$(2)_$(3)_original.tsv: $(call routed_inputs_$(1),$(3)) \
    $(call release_sdc,$(1),$(2)) $(call release_mode_sdc,$(1),$(2)) scripts/check_handoff_sdc.tcl $(routed_scripts)
	@echo "handoff sdc: timing $(1) $(2) at $(call uppercase,$(3)) with $(call release_mode_sdc,$(1),$(2))"
	@mkdir -p $$(@D)
	$$(call timer_run,$(1),$(3),scripts/check_handoff_sdc.tcl,$$(basename $$@).log,\
	  MODE_SDC=$(abspath $(call release_mode_sdc,$(1),$(2))) TIMER_OUT=$$(abspath $$@))

$(release_out_$(1))/sdc/check/$(2)_$(3)_written.tsv: $(call routed_inputs_$(1),$(3)) \
    $(release_out_$(1))/sdc/$(1)_$(2)_$(3).sdc scripts/check_handoff_sdc.tcl $(routed_scripts)
	@echo "handoff sdc: timing $(1) $(2) at $(call uppercase,$(3)) with the written $(1)_$(2)_$(3).sdc"
	@mkdir -p $$(@D)
	$$(call timer_run,$(1),$(3),scripts/check_handoff_sdc.tcl,$$(basename $$@).log,\
	  MODE_SDC=$$(abspath $(release_out_$(1))/sdc/$(1)_$(2)_$(3).sdc) TIMER_OUT=$$(abspath $$@))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(RELEASE_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))
$(foreach level,$(LEVELS),$(foreach mode,$(RELEASE_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_check_rules,$(level),$(mode),$(corner))))))

handoff_sdc_pairs := $(foreach level,$(LEVELS),$(foreach mode,$(RELEASE_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(level)_$(mode)_$(corner)$(comma)$(release_out_$(level))/sdc/$(level)_$(mode)_$(corner).sdc$(comma)$(release_out_$(level))/sdc/check/$(mode)_$(corner)_original.tsv$(comma)$(release_out_$(level))/sdc/check/$(mode)_$(corner)_written.tsv)))

release-sdc: $(RELEASE_SDCS)

# The comparison runs every time, since only the tolerance may have changed.
check-handoff-sdc: $(foreach pair,$(handoff_sdc_pairs),$(wordlist 2,4,$(subst $(comma), ,$(pair))))
	python3 scripts/check_handoff_sdc.py $(addprefix --case ,$(handoff_sdc_pairs)) \
	  --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --out $(TOP_OUT)/sdc/check/report.txt

# View check
# Each view is timed in a wrapper against the routed netlists and their
# extracted parasitics, at every corner and at the ends of the view's tables.
# The top's flat run holds the four routed lanes.
VIEW_CHECK ?= $(TOP_OUT)/view_check
VIEW_CHECK_CORNERS := ss tt ff
VIEW_CHECK_THREADS ?= 4
VIEW_TOLERANCE_PS ?= 5
view_lib_rxbuf = $(TOP_OUT)/views/rxbuf_$(1).lib
view_lib_rxbuf_lane = $(LANE_OUT)/views/rxbuf_lane_$(1).lib
flat_netlists_rxbuf := $(LANE_DIR)/final.v $(TOP_DIR)/final.v
flat_netlists_rxbuf_lane := $(LANE_DIR)/final.v
flat_inputs_rxbuf := $(TOP_OUT)/layout.stamp $(LANE_OUT)/layout.stamp $(TOP_OUT)/final.spef $(LANE_OUT)/final.spef
flat_inputs_rxbuf_lane := $(LANE_OUT)/layout.stamp $(LANE_OUT)/final.spef
flat_spef_rxbuf := SPEF=$(abspath $(TOP_OUT)/final.spef) LANE_SPEF=$(abspath $(LANE_OUT)/final.spef)
flat_spef_rxbuf_lane := SPEF=$(abspath $(LANE_OUT)/final.spef)
netlist_rxbuf := $(TOP_DIR)/final.v
netlist_rxbuf_lane := $(LANE_DIR)/final.v

# $(call view_check_command,LEVEL,CORNER,SOURCE,OUTPUT,ENVIRONMENT)
view_check_command = cd $(dir $(4)) && PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call uppercase,$(2)) \
  SOURCE=$(3) FUNC_SDC=$(abspath $(call release_sdc,$(1),func)) PORTS_OUT=$(abspath $(4)) $(5) \
  $(LAYPNR) -threads $(VIEW_CHECK_THREADS) -no_splash -exit -log $(basename $(notdir $(4))).log \
  $(abspath scripts/check_views.tcl)

$(VIEW_CHECK)/%/wrapper.v: $$(release_out_$$*)/layout.stamp scripts/check_views.py
	@mkdir -p $(@D)
	python3 scripts/check_views.py wrapper --netlist $(netlist_$*) --level $* --out $@

# The table ends of each port come from the view, and the flat run takes the
# same ones.
define view_check_rules
$(VIEW_CHECK)/$(1)/$(2)/ends.tsv: $(call view_lib_$(1),$(2)) scripts/check_views.py
	@mkdir -p $$(@D)
	python3 scripts/check_views.py ends --lib $$< --out $$@

$(VIEW_CHECK)/$(1)/$(2)_flat.tsv: $(flat_inputs_$(1)) $(VIEW_CHECK)/$(1)/$(2)/ends.tsv $(call release_sdc,$(1),func) \
    scripts/check_views.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	$$(call view_check_command,$(1),$(2),flat,$$@,NETLISTS='$(abspath $(flat_netlists_$(1)))' \
	  $(flat_spef_$(1)) ENDS=$(abspath $(VIEW_CHECK)/$(1)/$(2)/ends.tsv))

$(VIEW_CHECK)/$(1)/$(2)_view.tsv: $(call view_lib_$(1),$(2)) $(VIEW_CHECK)/$(1)/wrapper.v $(VIEW_CHECK)/$(1)/$(2)/ends.tsv \
    $(call release_sdc,$(1),func) scripts/check_views.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	$$(call view_check_command,$(1),$(2),view,$$@,VIEW=$(abspath $(call view_lib_$(1),$(2))) \
	  WRAPPER=$(abspath $(VIEW_CHECK)/$(1)/wrapper.v) ENDS=$(abspath $(VIEW_CHECK)/$(1)/$(2)/ends.tsv))
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(eval $(call view_check_rules,$(level),$(corner)))))

view_check_pairs := $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(level)_$(corner),$(VIEW_CHECK)/$(level)/$(corner)_flat.tsv,$(VIEW_CHECK)/$(level)/$(corner)_view.tsv))

# The comparison runs every time, since only the tolerance may have changed.
check-views: $(foreach pair,$(view_check_pairs),$(wordlist 2,3,$(subst $(comma), ,$(pair))))
	python3 scripts/check_views.py compare $(addprefix --pair ,$(view_check_pairs)) \
	  --tolerance $(VIEW_TOLERANCE_PS) --out $(VIEW_CHECK)/report.tsv

# Faults that the checks must catch
# Each probe spoils one input in a folder of its own and passes only if the
# check fails with the expected message.
VIEW_PROBES := $(VIEW_CHECK)/probes
# $(call view_probe,NAME,EXPECTED MESSAGE,COMMAND[,FOLDER])
define view_probe
@echo "probe $(1): expecting \"$(2)\""
@mkdir -p $(or $(4),$(VIEW_PROBES))/$(1)
@if ( $(3) ) > $(or $(4),$(VIEW_PROBES))/$(1)/output.txt 2>&1; then \
  echo "probe $(1): the check passed, so it is blind to this fault"; exit 1; fi
@grep -h -m 3 "$(2)" $(or $(4),$(VIEW_PROBES))/$(1)/output.txt > $(or $(4),$(VIEW_PROBES))/$(1)/expected.txt \
  || { tail -n 5 $(or $(4),$(VIEW_PROBES))/$(1)/output.txt; echo "probe $(1): failed for another reason"; exit 1; }
@sed 's/^/probe $(1): failed as expected: /' $(or $(4),$(VIEW_PROBES))/$(1)/expected.txt
endef

probe_wrapper := $(abspath $(VIEW_CHECK)/rxbuf/wrapper.v)
probe_ends := ENDS=$(abspath $(VIEW_CHECK)/rxbuf/ss/ends.tsv)

# Shift the setup arc of one grant input by twice the tolerance
VIEW_PROBE_SHIFT_PS = $(shell python3 -c 'print(2 * $(VIEW_TOLERANCE_PS))')
$(VIEW_PROBES)/shifted_arc/ss_view.tsv: $(call view_lib_rxbuf,ss) $(VIEW_CHECK)/rxbuf/wrapper.v \
    $(VIEW_CHECK)/rxbuf/ss/ends.tsv scripts/check_views.py scripts/check_views.tcl
	@mkdir -p $(@D)
	python3 scripts/check_views.py plant --lib $< --pin grant_valid \
	  --shift $(VIEW_PROBE_SHIFT_PS) --out $(@D)/rxbuf_ss.lib
	$(call view_check_command,rxbuf,ss,view,$@,VIEW=$(abspath $(@D))/rxbuf_ss.lib WRAPPER=$(probe_wrapper) $(probe_ends))

# Shift only the last column of one output's delay tables, which only the
# largest load reads
$(VIEW_PROBES)/shifted_end/ss_view.tsv: $(call view_lib_rxbuf,ss) $(VIEW_CHECK)/rxbuf/wrapper.v \
    $(VIEW_CHECK)/rxbuf/ss/ends.tsv scripts/check_views.py scripts/check_views.tcl
	@mkdir -p $(@D)
	python3 scripts/check_views.py plant --lib $< --pin grant_ready --arc delay --last-column \
	  --shift $(VIEW_PROBE_SHIFT_PS) --out $(@D)/rxbuf_ss.lib
	$(call view_check_command,rxbuf,ss,view,$@,VIEW=$(abspath $(@D))/rxbuf_ss.lib WRAPPER=$(probe_wrapper) $(probe_ends))

check-views-probe: $(VIEW_CHECK)/rxbuf/ss_flat.tsv $(VIEW_PROBES)/shifted_arc/ss_view.tsv \
    $(VIEW_PROBES)/shifted_end/ss_view.tsv
	$(call view_probe,shifted_arc,FAIL rxbuf_ss: nominal grant_valid max,\
	  python3 scripts/check_views.py compare \
	  --pair rxbuf_ss$(comma)$(VIEW_CHECK)/rxbuf/ss_flat.tsv$(comma)$(VIEW_PROBES)/shifted_arc/ss_view.tsv \
	  --tolerance $(VIEW_TOLERANCE_PS) --out $(VIEW_PROBES)/shifted_arc/report.tsv)
	$(call view_probe,shifted_end,FAIL rxbuf_ss: \(high\|clock_low\) grant_ready m,\
	  python3 scripts/check_views.py compare \
	  --pair rxbuf_ss$(comma)$(VIEW_CHECK)/rxbuf/ss_flat.tsv$(comma)$(VIEW_PROBES)/shifted_end/ss_view.tsv \
	  --tolerance $(VIEW_TOLERANCE_PS) --out $(VIEW_PROBES)/shifted_end/report.tsv)
	@mkdir -p $(VIEW_PROBES)/missing_view
	$(call view_probe,missing_view,input .* not found,\
	  $(call view_check_command,rxbuf,ss,view,$(VIEW_PROBES)/missing_view/ss_view.tsv,\
	  VIEW=$(abspath $(VIEW_PROBES))/missing_view/rxbuf_ss.lib WRAPPER=$(probe_wrapper) $(probe_ends)))
	@echo "probes: the view check failed on each spoiled input"

# Drop one input delay from a copy of the lane's written constraints, and
# add a source line to another
SDC_PROBES := $(LANE_OUT)/sdc/probes
sdc_probe_copy = $(SDC_PROBES)/$(1)/rxbuf_lane_func.sdc
$(SDC_PROBES)/%/rxbuf_lane_func.sdc: $(LANE_OUT)/sdc/rxbuf_lane_func_ss.sdc
	@mkdir -p $(@D)
	@case $* in \
	  dropped_delay) awk '/^set_input_delay .*-max/ && /fft_i\[3\]/ && !done { done = 1; next } { print }' $< > $@ ;; \
	  sourced) { echo 'source /opt/signoff/sdc.tcl'; cat $<; } > $@ ;; \
	  *) echo "no probe $*"; exit 1 ;; \
	esac
	@if cmp -s $< $@; then echo "probe $*: the copy is unchanged"; exit 1; fi

$(SDC_PROBES)/%/written.tsv: $(SDC_PROBES)/%/rxbuf_lane_func.sdc $(call routed_inputs_rxbuf_lane,ss) \
    scripts/check_handoff_sdc.tcl $(routed_scripts)
	$(call timer_run,rxbuf_lane,ss,scripts/check_handoff_sdc.tcl,$(@D)/written.log,\
	  MODE_SDC=$(abspath $<) TIMER_OUT=$(abspath $@))

sdc_probe_case = rxbuf_lane_func_ss$(comma)$(if $(2),$(2),$(call sdc_probe_copy,$(1)))$(comma)$(LANE_OUT)/sdc/check/func_ss_original.tsv$(comma)$(SDC_PROBES)/$(1)/written.tsv

check-handoff-sdc-probe: $(LANE_OUT)/sdc/check/func_ss_original.tsv $(SDC_PROBES)/dropped_delay/written.tsv \
    $(SDC_PROBES)/sourced/written.tsv
	$(call view_probe,dropped_delay,FAIL rxbuf_lane_func_ss: port fft_i\[3\],\
	  python3 scripts/check_handoff_sdc.py --case '$(call sdc_probe_case,dropped_delay)' \
	  --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --out $(SDC_PROBES)/dropped_delay/report.txt,$(SDC_PROBES))
	$(call view_probe,sourced,FAIL rxbuf_lane_func_ss: .* sources,\
	  python3 scripts/check_handoff_sdc.py --case '$(call sdc_probe_case,sourced)' \
	  --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --out $(SDC_PROBES)/sourced/report.txt,$(SDC_PROBES))
	$(call view_probe,missing_sdc,FAIL rxbuf_lane_func_ss: missing,\
	  python3 scripts/check_handoff_sdc.py \
	  --case '$(call sdc_probe_case,missing_sdc,$(SDC_PROBES)/missing_sdc/rxbuf_lane_func.sdc)' \
	  --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --out $(SDC_PROBES)/missing_sdc/report.txt,$(SDC_PROBES))
	@echo "probes: the hand-off constraint check failed on each spoiled input"
