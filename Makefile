# Vallenar-RXBUF build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:
.DEFAULT_GOAL := help

BUILD ?= build
LEVELS := rxbuf_lane rxbuf
LEVEL ?= $(LEVELS)
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Level settings
rxbuf_blackboxes := rxbuf_lane
rxbuf_lane_blackboxes :=
rxbuf_parameters ?=
rxbuf_lane_parameters ?=

# Design descriptions
empty :=
space := $(empty) $(empty)
comma := ,
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

# Content stamps
# The checkout is laid anew each session, so its dates say nothing. A stage
# depends on a stamp that is rewritten only when the content of its inputs, or
# the words given, change.
define content_stamp
@mkdir -p $(@D)
@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } | md5sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ renewed"; fi
endef

# The GDS merge script by content, so that a new checkout does not merge
# every level again with a new date in its header
GDS_SCRIPT_STAMP := $(BUILD)/gds_script.stamp
$(GDS_SCRIPT_STAMP): flow/gds.py FORCE
	$(call content_stamp,)

# Release 2.0, the 1.2 GHz speed grade
# The grade's one setting is core_clk's period, a mode variable of its
# sign-off configurations; the layout and the own checks read it from there.
grade_period = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
    print(*[mode["vars"]["CORE_PERIOD_PS"] for mode in modes if mode["name"] == "func"])' signoff/$(1).toml)
GRADE_PERIOD_PS := $(call grade_period,rxbuf_1200mhz)
ifneq ($(GRADE_PERIOD_PS),$(call grade_period,rxbuf_lane_1200mhz))
$(error the grade's configurations give different periods: $(GRADE_PERIOD_PS) and $(call grade_period,rxbuf_lane_1200mhz))
endif
ifeq ($(words $(GRADE_PERIOD_PS)),0)
$(error signoff/rxbuf_1200mhz.toml gives no CORE_PERIOD_PS in its func mode)
endif

include tools/tools.mk

ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
else
place-% layout-% check-floorplan-%:
	@echo "layout: no layout rules (tools/layout.mk), so $@ can't run"
	@exit 1
endif

include tools/views.mk
include tools/checks.mk
include tools/reports.mk
include tools/power.mk

ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
model:
	@echo "model: no model rules (formal/model.mk), so the protocol models can't run"
	@exit 1
endif

# Release 1.1 source
# The released RTL, bench, memory model and reference model are copied and the
# patches in eco/ applied in name order. The copy is made again whenever the
# content of a source or a patch changes.
ECO_SOURCE := $(BUILD)/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(sort $(wildcard rtl/* tb/* sim/* model/*))

$(BUILD)/eco/source.stamp: $(ECO_PATCHES) $(ECO_INPUTS) FORCE
	$(call content_stamp,eco source)

$(ECO_SOURCE)/applied.txt: $(BUILD)/eco/source.stamp
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb sim model $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco source: applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	@ls $(ECO_PATCHES) > $@.part && mv $@.part $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied.txt

# Release 2.2 source
# A copy of the release 1.1 source with the patches in eco/2.2 applied in name
# order. Only release 2.2 reads it. The release 1.1 patch set above is
# eco/*.patch alone, so the release 1.1 source and everything built from it
# stay as they were.
R22_SOURCE := $(BUILD)/r22/source
R22_PATCHES := $(sort $(wildcard eco/2.2/*.patch))

$(BUILD)/r22/source.stamp: $(R22_PATCHES) $(ECO_SOURCE)/applied.txt FORCE
	$(call content_stamp,release 2.2 source)

$(R22_SOURCE)/applied.txt: $(BUILD)/r22/source.stamp
	@rm -rf $(R22_SOURCE) && mkdir -p $(R22_SOURCE)
	@cp -r $(addprefix $(ECO_SOURCE)/,rtl tb sim model) $(R22_SOURCE)/
	@for patch in $(R22_PATCHES); do \
	  echo "release 2.2 source: applying $$patch"; \
	  patch -d $(R22_SOURCE) -p1 --forward --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	@{ cat $(ECO_SOURCE)/applied.txt; ls $(R22_PATCHES); } > $@.part && mv $@.part $@

.PHONY: r22-source
r22-source: $(R22_SOURCE)/applied.txt

# Release 4.0 source
# A copy of the release 2.2 source with the patches in eco/4.0 applied in name
# order. Only release 4.0 reads it, so the 2.2 source and every release built
# from it stay as they were.
R40_SOURCE := $(BUILD)/r40/source
R40_PATCHES := $(sort $(wildcard eco/4.0/*.patch))

$(BUILD)/r40/source.stamp: $(R40_PATCHES) $(R22_SOURCE)/applied.txt FORCE
	$(call content_stamp,release 4.0 source)

$(R40_SOURCE)/applied.txt: $(BUILD)/r40/source.stamp
	@rm -rf $(R40_SOURCE) && mkdir -p $(R40_SOURCE)
	@cp -r $(addprefix $(R22_SOURCE)/,rtl tb sim model) $(R40_SOURCE)/
	@for patch in $(R40_PATCHES); do \
	  echo "release 4.0 source: applying $$patch"; \
	  patch -d $(R40_SOURCE) -p1 --forward --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	@{ cat $(R22_SOURCE)/applied.txt; printf "%s\n" $(R40_PATCHES); } > $@.part && mv $@.part $@

.PHONY: r40-source
r40-source: $(R40_SOURCE)/applied.txt

include tools/eco.mk

include tools/grade.mk
include tools/spare.mk
include tools/metal.mk
include tools/short.mk
include tools/r40.mk

# Release 3.0: the stacked top with the spare lane's layout under its view.
# The finished top takes its spare groups in a stage of its own, whose
# layout is the release.
SHORT_GDS_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_spare/views/rxbuf_lane.lef
$(BUILD)/rxbuf_short/final.gds $(BUILD)/rxbuf_short_spare/final.gds: $(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(GDS_SCRIPT_STAMP) \
    $(SHORT_GDS_LEFS) $(BUILD)/rxbuf_lane_spare/final.gds
	DESIGN_NAME=rxbuf PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS) $(abspath $(SHORT_GDS_LEFS))' \
	  GDS_FILES='$(KIT_GDS) $(abspath $(BUILD)/rxbuf_lane_spare/final.gds)' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/$*/final.def $@

.PHONY: layout-rxbuf_short layout-rxbuf_lane_short
layout-rxbuf_lane_short: layout-rxbuf_lane_spare
layout-rxbuf_short: layout-rxbuf_lane_spare r22-source
	@$(MAKE) --no-print-directory RELEASE=2.1 $(BUILD)/rxbuf_short_spare/final.gds

# Pictures of the 3.0 top's bands
# They read the layouts as they lie in the build folder and never build them,
# so they are drawn again on every call. The spare stage's picture is drawn
# only when its layout is there.
SHORT_PICTURE_LEFS = $(KIT_LEFS) $(SHORT_GDS_LEFS)
short_picture_placed := $(BUILD)/rxbuf_short/placed_bands.png
short_picture_spare := $(BUILD)/rxbuf_short_spare/final_bands.png

$(short_picture_placed): scripts/short_picture.py scripts/spare_check.py FORCE
	$(PYTHON_EXE) scripts/short_picture.py --def $(BUILD)/rxbuf_short/placed.def --lef $(SHORT_PICTURE_LEFS) \
	  --title "rxbuf release 3.0 placed: standard cells by part of the design" --out $@
$(short_picture_spare): scripts/short_picture.py scripts/spare_check.py FORCE
	$(PYTHON_EXE) scripts/short_picture.py --def $(BUILD)/rxbuf_short_spare/final.def --lef $(SHORT_PICTURE_LEFS) \
	  --title "rxbuf release 3.0 with spare groups: standard cells by part of the design" --out $@

.PHONY: short-pictures
short-pictures: $(short_picture_placed) $(if $(wildcard $(BUILD)/rxbuf_short_spare/final.def),$(short_picture_spare))

# Pictures of the release 4.0 local clock gates on the routed layouts, drawn
# again on every call. The lane is cut into two strips to be readable.
.PHONY: power-pictures
power-pictures: scripts/power_picture.py scripts/spare_check.py
	$(PYTHON_EXE) scripts/power_picture.py --level lane --strips 2 --def $(BUILD)/rxbuf_lane_power_spare/final.def \
	  --lef $(KIT_LEFS) --title "rxbuf_lane release 4.0: local clock gates and the registers they clock" \
	  --out runs/rxbuf_lane_power_local_gates.png
	$(PYTHON_EXE) scripts/power_picture.py --level top --strips 2 --width 4000 --def $(BUILD)/rxbuf_power_spare/final.def \
	  --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_power_spare/views/rxbuf_lane.lef \
	  --title "rxbuf release 4.0: local clock gates, their registers and SRAMs" --out runs/rxbuf_power_local_gates.png

# Release 3.0 signs off the 2.1 lane again, unchanged. Sign-off refuses to
# freeze a layout against itself, so the lane's two runs are held to the same
# layout, GDS and synthesis by the digests their reports record.
SAME_LANE_INPUTS := build/rxbuf_lane_spare/final.def build/rxbuf_lane_spare/final.gds build/rxbuf_lane_eco/synth.v
.PHONY: check-lane-short check-lane-short-probe
check-lane-short:
	python3 scripts/same_layout.py --run $(BUILD)/signoff/rxbuf_lane_short/report.json \
	  --reference $(BUILD)/signoff/rxbuf_lane_spare/report.json --inputs $(SAME_LANE_INPUTS)

# The check must fail on a report whose DEF digest differs
check-lane-short-probe:
	@mkdir -p $(BUILD)/checks_3.0/same_lane
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"]["build/rxbuf_lane_spare/final.def"] = "0" * 64; json.dump(report, open(sys.argv[2], "w"))' \
	  $(BUILD)/signoff/rxbuf_lane_short/report.json $(BUILD)/checks_3.0/same_lane/report.json
	@if python3 scripts/same_layout.py --run $(BUILD)/checks_3.0/same_lane/report.json \
	    --reference $(BUILD)/signoff/rxbuf_lane_spare/report.json --inputs $(SAME_LANE_INPUTS) \
	    > $(BUILD)/checks_3.0/same_lane/output.txt 2>&1; then \
	  echo "probe same_lane: the check passed, so it is blind to this fault"; exit 1; fi
	@grep -m 1 "FAIL build/rxbuf_lane_spare/final.def differs" $(BUILD)/checks_3.0/same_lane/output.txt \
	  > $(BUILD)/checks_3.0/same_lane/expected.txt \
	  || { cat $(BUILD)/checks_3.0/same_lane/output.txt; echo "probe same_lane: failed for another reason"; exit 1; }
	@sed 's/^/probe same_lane: failed as expected: /' $(BUILD)/checks_3.0/same_lane/expected.txt

# Inputs of the early sign-off run: the placed layout where the layout rules
# give one, else the synthesized netlist
early_input_rxbuf_lane ?= $(BUILD)/rxbuf_lane/synth.v
early_input_rxbuf ?= $(BUILD)/rxbuf/synth.v

# Stages
.PHONY: help synth equiv early place layout signoff sim test handoff handoff-1.0 FORCE
FORCE:

help:
	@echo "make synth | equiv | early | place | layout | signoff [LEVEL=$(LEVELS)]"
	@echo "make test     the checks that CI runs"
	@echo "make model    the protocol models"
	@echo "make sim      the bench on the RTL [TEST=workload SEED=1]"

synth: $(foreach level,$(LEVEL),synth-$(level))
synth-%: $(BUILD)/%/synth.v ;

equiv: $(foreach level,$(LEVEL),equiv-$(level))
equiv-%: $(BUILD)/eq/%/equiv.pass ;
equiv-placed-%: $(BUILD)/eq/%/placed_equiv.pass ;

early: $(foreach level,$(LEVEL),early-$(level))
early-%: $$(early_input_$$*)
	@echo "early: $* on $<"
	signoff run signoff/$*.toml --early $<

place: $(foreach level,$(LEVEL),place-$(level))
layout: $(foreach level,$(LEVEL),layout-$(level))

# GDS merge
# The SRAM view has no layout of its own, so its cells stay empty.
PYTHON_EXE ?= python3
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
rxbuf_lane_gds_lefs :=
rxbuf_lane_gds_files :=
rxbuf_gds_lefs := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane/views/rxbuf_lane.lef
rxbuf_gds_files := $(BUILD)/rxbuf_lane/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(GDS_SCRIPT_STAMP) $$($$*_gds_lefs) $$($$*_gds_files)
	DESIGN_NAME=$* PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS) $(abspath $($*_gds_lefs))' \
	  GDS_FILES='$(KIT_GDS) $(abspath $($*_gds_files))' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/$*/final.def $@

layout-%: $(BUILD)/%/final.gds ;

# The ECO'd levels keep their cell names, and the top merges the ECO'd lane.
rxbuf_lane_eco_gds_lefs :=
rxbuf_lane_eco_gds_files :=
rxbuf_eco_gds_lefs := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_eco/views/rxbuf_lane.lef
rxbuf_eco_gds_files := $(BUILD)/rxbuf_lane_eco/final.gds

define eco_gds_rule
$(BUILD)/$(1)_eco/final.gds: $(BUILD)/$(1)_eco/final.odb $(GDS_SCRIPT_STAMP) $$($(1)_eco_gds_lefs) $$($(1)_eco_gds_files)
	DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS) $$(abspath $$($(1)_eco_gds_lefs))' \
	  GDS_FILES='$(KIT_GDS) $$(abspath $$($(1)_eco_gds_files))' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/$(1)_eco/final.def $$@
endef
$(foreach level,$(LEVELS),$(eval $(call eco_gds_rule,$(level))))

# Pictures of the ECO's cells and wires against the 1.0 placement
eco_picture_lefs := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
$(BUILD)/%_eco/eco.png: $(BUILD)/%_eco/final.odb $(BUILD)/%/final.odb scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(BUILD)/$*_eco/final.def --start $(BUILD)/$*/final.def --lef $(eco_picture_lefs) --out $@

.PHONY: eco-pictures
eco-pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)_eco/eco.png)

# The speed grade's top merges the release 1.1 lane's layout under the lane
# view of the grade.
$(BUILD)/rxbuf_1200mhz/final.gds: $(BUILD)/rxbuf_1200mhz/final.odb $(GDS_SCRIPT_STAMP) \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_1200mhz/views/rxbuf_lane.lef $(BUILD)/rxbuf_lane_eco/final.gds
	DESIGN_NAME=rxbuf PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS) $(abspath $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_1200mhz/views/rxbuf_lane.lef)' \
	  GDS_FILES='$(KIT_GDS) $(abspath $(BUILD)/rxbuf_lane_eco/final.gds)' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/rxbuf_1200mhz/final.def $@

# Picture of the grade's timing ECO: the cells it added, swapped or resized,
# over the whole top
$(BUILD)/rxbuf_1200mhz/grade.png: $(BUILD)/rxbuf_1200mhz/final.def $(BUILD)/rxbuf_eco/final.def scripts/grade_picture.py
	$(PYTHON_EXE) scripts/grade_picture.py --def $(BUILD)/rxbuf_1200mhz/final.def --start $(BUILD)/rxbuf_eco/final.def \
	  --lef $(eco_picture_lefs) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_1200mhz/views/rxbuf_lane.lef \
	  --out $@

.PHONY: grade-picture
grade-picture: layout-rxbuf_1200mhz
	@$(MAKE) --no-print-directory RELEASE=2.0 $(BUILD)/rxbuf_1200mhz/grade.png

# The grade's layouts are made in a run of release 2.0, whose rules know the
# folders of the grade's lane views. The lane is the release 1.1 lane as laid
# out, with views of the grade's constraints.
.PHONY: layout-rxbuf_lane_1200mhz layout-rxbuf_1200mhz
layout-rxbuf_lane_1200mhz: layout-rxbuf_lane_eco
	@$(MAKE) --no-print-directory RELEASE=2.0 lane-views-release
layout-rxbuf_1200mhz: layout-rxbuf_lane_1200mhz layout-rxbuf_eco
	@$(MAKE) --no-print-directory RELEASE=2.0 $(BUILD)/rxbuf_1200mhz/final.gds

# Release 2.1: the spare lane on its own, and the spare top with the spare
# lane's layout under its view
$(BUILD)/rxbuf_lane_spare/final.gds: $(BUILD)/rxbuf_lane_spare/final.odb $(GDS_SCRIPT_STAMP)
	DESIGN_NAME=rxbuf_lane PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS)' GDS_FILES='$(KIT_GDS)' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/rxbuf_lane_spare/final.def $@

$(BUILD)/rxbuf_spare/final.gds: $(BUILD)/rxbuf_spare/final.odb $(GDS_SCRIPT_STAMP) \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_spare/views/rxbuf_lane.lef $(BUILD)/rxbuf_lane_spare/final.gds
	DESIGN_NAME=rxbuf PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS) $(abspath $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_spare/views/rxbuf_lane.lef)' \
	  GDS_FILES='$(KIT_GDS) $(abspath $(BUILD)/rxbuf_lane_spare/final.gds)' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/rxbuf_spare/final.def $@

# The spare layouts are made in runs of release 2.1, whose rules know the
# spare lane's views. Each level starts from its routed release 2.0 database.
.PHONY: layout-rxbuf_lane_spare layout-rxbuf_spare
layout-rxbuf_lane_spare: layout-rxbuf_lane_1200mhz
	@$(MAKE) --no-print-directory RELEASE=2.1 $(BUILD)/rxbuf_lane_spare/final.gds lane-views-release
layout-rxbuf_spare: layout-rxbuf_lane_spare layout-rxbuf_1200mhz
	@$(MAKE) --no-print-directory RELEASE=2.1 $(BUILD)/rxbuf_spare/final.gds

# Release 2.2: the metal-only top with the spare lane's layout under its view
$(BUILD)/rxbuf_metal/final.gds: $(BUILD)/rxbuf_metal/final.odb $(GDS_SCRIPT_STAMP) \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_spare/views/rxbuf_lane.lef $(BUILD)/rxbuf_lane_spare/final.gds
	DESIGN_NAME=rxbuf PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS) $(abspath $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_spare/views/rxbuf_lane.lef)' \
	  GDS_FILES='$(KIT_GDS) $(abspath $(BUILD)/rxbuf_lane_spare/final.gds)' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/rxbuf_metal/final.def $@

# The lane of release 2.2 is the spare lane of release 2.1
.PHONY: layout-rxbuf_metal
layout-rxbuf_metal: layout-rxbuf_spare r22-source
	@$(MAKE) --no-print-directory RELEASE=2.1 $(BUILD)/rxbuf_metal/final.gds $(BUILD)/rxbuf_metal/synth.v

# Release 4.0: both levels laid out afresh from the 4.0 source, each with its
# spare stage, whose layouts are the release. The top reads the 4.0 lane's
# views, which the release rules of release 4.0 write.
$(BUILD)/rxbuf_lane_power_spare/final.gds: $(BUILD)/rxbuf_lane_power_spare/final.odb $(GDS_SCRIPT_STAMP)
	DESIGN_NAME=rxbuf_lane PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS)' GDS_FILES='$(KIT_GDS)' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/rxbuf_lane_power_spare/final.def $@

$(BUILD)/rxbuf_power_spare/final.gds: $(BUILD)/rxbuf_power_spare/final.odb $(GDS_SCRIPT_STAMP) \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(R40_LANE_VIEWS) $(BUILD)/rxbuf_lane_power_spare/final.gds
	DESIGN_NAME=rxbuf PLATFORM_DIR=$(PLATFORM_DIR) GDS_EMPTY='fakeram7_*' \
	  GDS_LEFS='$(KIT_LEFS) $(abspath $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/rxbuf_lane_power_spare/views/rxbuf_lane.lef)' \
	  GDS_FILES='$(KIT_GDS) $(abspath $(BUILD)/rxbuf_lane_power_spare/final.gds)' \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/rxbuf_power_spare/final.def $@

.PHONY: layout-rxbuf_lane_power layout-rxbuf_power
layout-rxbuf_lane_power: r40-source
	@$(MAKE) --no-print-directory lane-power-views $(BUILD)/rxbuf_lane_power_spare/final.gds $(R40_LANE)/synth.v
layout-rxbuf_power: layout-rxbuf_lane_power
	@$(MAKE) --no-print-directory $(BUILD)/rxbuf_power_spare/final.gds $(R40_TOP)/synth.v

# Release 2.1: the spare group check, its probes and the pictures
# The rules read each level's spare layout as it lies in the build folder and
# never build it, so that no layout run starts from here. A missing layout
# fails the check.
SPARE_LANE_DEF ?= $(BUILD)/rxbuf_lane_spare/final.def
SPARE_TOP_DEF ?= $(if $(filter 3.0,$(RELEASE)),$(TOP_DIR)/final.def,$(BUILD)/rxbuf_spare/final.def)
SPARE_LANE_LEF ?= $(BUILD)/rxbuf_lane_spare/views/rxbuf_lane.lef
SPARE_CHECK := $(BUILD)/checks_$(if $(filter 3.0,$(RELEASE)),3.0,2.1)/spare
SPARE_SPAN_UM ?= 5.0
spare_def_rxbuf_lane = $(SPARE_LANE_DEF)
spare_def_rxbuf = $(SPARE_TOP_DEF)
spare_lefs_rxbuf_lane = $(KIT_LEFS)
spare_lefs_rxbuf = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(SPARE_LANE_LEF)
spare_groups_rxbuf_lane := 6 6
spare_groups_rxbuf := 28 36
spare_reach_rxbuf_lane := 25
spare_reach_rxbuf := 30

# $(call spare_check_command,LEVEL,DEF,OUTPUT FOLDER)
spare_check_command = python3 scripts/spare_check.py check --def $(2) --lef $(spare_lefs_$(1)) \
  --groups-min $(word 1,$(spare_groups_$(1))) --groups-max $(word 2,$(spare_groups_$(1))) \
  --span $(SPARE_SPAN_UM) --reach $(spare_reach_$(1)) --out $(3)/$(1).txt --out-groups $(3)/$(1)_groups.tsv

.PHONY: spare-check spare-check-probe spare-pictures
spare-check: $(foreach level,$(LEVELS),spare-check-$(level))

define spare_check_rule
.PHONY: spare-check-$(1)
spare-check-$(1):
	@mkdir -p $(SPARE_CHECK)
	$$(call spare_check_command,$(1),$$(spare_def_$(1)),$(SPARE_CHECK))
endef
$(foreach level,$(LEVELS),$(eval $(call spare_check_rule,$(level))))

# Faults that the spare check must catch
# Each probe plants one fault in a copy of a level's DEF, in a folder of its
# own, and passes only if the check fails with the expected message.
SPARE_PROBES := $(SPARE_CHECK)/probes
SPARE_FAULTS := missing_group untied_input signal_input
spare_probe_message_missing_group := FAIL groups: .*group [0-9]* missing
spare_probe_message_untied_input := FAIL tied: .* unconnected
spare_probe_message_signal_input := FAIL tied: .* on signal net

# $(call spare_probe_rule,LEVEL,FAULT)
define spare_probe_rule
.PHONY: spare-probe-$(1)-$(2)
spare-probe-$(1)-$(2):
	@mkdir -p $(SPARE_PROBES)/$(1)_$(2)
	python3 scripts/spare_check.py plant --fault $(2) --def $$(spare_def_$(1)) --out $(SPARE_PROBES)/$(1)_$(2)/final.def
	$$(call view_probe,$(1)_$(2),$(spare_probe_message_$(2)),\
	  $$(call spare_check_command,$(1),$(SPARE_PROBES)/$(1)_$(2)/final.def,$(SPARE_PROBES)/$(1)_$(2)),$(SPARE_PROBES))
endef
$(foreach level,$(LEVELS),$(foreach fault,$(SPARE_FAULTS),$(eval $(call spare_probe_rule,$(level),$(fault)))))

# A top without its middle group leaves registers beyond the reach
.PHONY: spare-probe-rxbuf-reach
spare-probe-rxbuf-reach:
	@mkdir -p $(SPARE_PROBES)/rxbuf_reach
	python3 scripts/spare_check.py plant --fault missing_group --def $(spare_def_rxbuf) --out $(SPARE_PROBES)/rxbuf_reach/final.def
	$(call view_probe,rxbuf_reach,FAIL reach: .* beyond reach,\
	  $(call spare_check_command,rxbuf,$(SPARE_PROBES)/rxbuf_reach/final.def,$(SPARE_PROBES)/rxbuf_reach),$(SPARE_PROBES))

spare-check-probe: $(foreach level,$(LEVELS),$(foreach fault,$(SPARE_FAULTS),spare-probe-$(level)-$(fault))) spare-probe-rxbuf-reach
	@echo "probes: the spare check failed on each planted fault"

# Release 2.2: the spare check of the metal-only top
# The cells that the stage's settings name are listed apart. The probe leaves
# one of them off the list, and the check must then fail on it.
METAL_TOP_DEF ?= $(BUILD)/rxbuf_metal/final.def
METAL_SPARE_CHECK := $(BUILD)/checks_2.2/spare
metal_used_cells = $(shell grep -o 'spare_[0-9]*_[A-Za-z0-9]*_[0-9]*' flow/metal_eco_cells.tcl | sort -u)

.PHONY: spare-check-metal spare-check-metal-probe
spare-check-metal:
	@mkdir -p $(METAL_SPARE_CHECK)
	$(call spare_check_command,rxbuf,$(METAL_TOP_DEF),$(METAL_SPARE_CHECK)) --used $(metal_used_cells)

spare-check-metal-probe:
	@test -n "$(metal_used_cells)" || { echo "probe unlisted_used_cell: no used cells in the settings"; exit 1; }
	$(call view_probe,unlisted_used_cell,FAIL tied: .*$(firstword $(metal_used_cells)),\
	  $(call spare_check_command,rxbuf,$(METAL_TOP_DEF),$(METAL_SPARE_CHECK)/probes/unlisted_used_cell) \
	  --used $(wordlist 2,100,$(metal_used_cells)),$(METAL_SPARE_CHECK)/probes)

# Release 2.2: the masks that it makes again
# Both GDS files of the top are read as they lie and never built here, so a
# missing file fails the comparison.
MASK_BEFORE ?= $(BUILD)/rxbuf_spare/final.gds
MASK_AFTER ?= $(BUILD)/rxbuf_metal/final.gds
MASK_TOP ?= rxbuf
MASK_OUT ?= $(BUILD)/masks/mask_compare.tsv
MASK_PROBES ?= $(BUILD)/masks/probes

# $(call mask_compare_command,BEFORE,AFTER,REPORT)
mask_compare_command = $(PYTHON_EXE) scripts/mask_compare.py $(1) $(2) --top $(MASK_TOP) --out $(3)

.PHONY: mask-compare mask-compare-probe
mask-compare:
	@mkdir -p $(dir $(MASK_OUT))
	$(call mask_compare_command,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_OUT))

# Each probe plants one change in a copy of MASK_BEFORE and compares the copy
# with it. A moved cell and an M1 pad beside a pin must fail, naming what
# changed; a tie wire moved by a track with a new via whose pad lies inside a
# pin must pass, naming V1 and M2.
mask_probe_expect_move-cell := ^FAIL: layers below M1 changed: .*fin drawing
mask_probe_expect_m1 := ^FAIL: M1 changed: M1 drawing
mask_probe_expect_upper := ^MASK-COMPARE PASS: .*masks made again: V1 M2$$

# $(call mask_probe_rule,MODE,OUTCOME) with OUTCOME pass or fail
define mask_probe_rule
.PHONY: mask-probe-$(1)
mask-probe-$(1):
	@mkdir -p $(MASK_PROBES)/$(1)
	@echo "probe $(1): expecting the comparison to $(2) with \"$$(mask_probe_expect_$(1))\""
	$(PYTHON_EXE) scripts/mask_probe.py $(1) $(MASK_BEFORE) $(MASK_PROBES)/$(1)/after.gds --top $(MASK_TOP)
	@if $$(call mask_compare_command,$(MASK_BEFORE),$(MASK_PROBES)/$(1)/after.gds,$(MASK_PROBES)/$(1)/report.tsv) \
	    > $(MASK_PROBES)/$(1)/output.txt 2>&1; then outcome=pass; else outcome=fail; fi; \
	  if [ $$$$outcome != $(2) ]; then tail -n 5 $(MASK_PROBES)/$(1)/output.txt; \
	    echo "probe $(1): the comparison did $$$$outcome, expected to $(2)"; exit 1; fi; \
	  grep -E -m 3 "$$(mask_probe_expect_$(1))" $(MASK_PROBES)/$(1)/output.txt > $(MASK_PROBES)/$(1)/expected.txt \
	    || { tail -n 5 $(MASK_PROBES)/$(1)/output.txt; echo "probe $(1): did $(2) but without the expected line"; exit 1; }
	@sed 's/^/probe $(1): the comparison did $(2) as expected: /' $(MASK_PROBES)/$(1)/expected.txt
endef
$(eval $(call mask_probe_rule,move-cell,fail))
$(eval $(call mask_probe_rule,m1,fail))
$(eval $(call mask_probe_rule,upper,pass))

mask-compare-probe: mask-probe-move-cell mask-probe-m1 mask-probe-upper
	@echo "probes: the mask comparison failed on a moved cell and on an M1 change and passed on V1 and M2 wires"

# Picture of the metal-only change over the part of the top that it touches
.PHONY: metal-picture
metal-picture: scripts/metal_picture.py scripts/spare_check.py
	$(PYTHON_EXE) scripts/metal_picture.py --def $(METAL_TOP_DEF) --lef $(spare_lefs_rxbuf) \
	  --changes $(BUILD)/rxbuf_metal/metal_eco_changes.txt --out $(BUILD)/rxbuf_metal/metal.png

# Pictures of the spare groups
# They are drawn again on every call, since their layouts are never built here.
spare_picture_rxbuf_lane := $(BUILD)/rxbuf_lane_spare/spare.png
spare_picture_rxbuf := $(if $(filter 3.0,$(RELEASE)),$(TOP_DIR),$(BUILD)/rxbuf_spare)/spare.png

define spare_picture_rule
$(spare_picture_$(1)): scripts/spare_picture.py scripts/spare_check.py FORCE
	$(PYTHON_EXE) scripts/spare_picture.py --def $$(spare_def_$(1)) --lef $$(spare_lefs_$(1)) \
	  --reach $(spare_reach_$(1)) --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call spare_picture_rule,$(level))))

spare-pictures: $(foreach level,$(LEVELS),$(spare_picture_$(level)))

# Table of every group for the integration notes
SPARE_TABLE_SOURCE ?=
.PHONY: spare-table
spare-table: scripts/spare_table.py
	python3 scripts/spare_table.py --lane $(BUILD)/rxbuf_lane_spare/spare_groups.tsv \
	  --top $(BUILD)/rxbuf_spare/spare_groups.tsv $(if $(SPARE_TABLE_SOURCE),--source '$(SPARE_TABLE_SOURCE)') \
	  --used $(metal_used_cells) --out doc/spare_groups.rst

# Hand-off views
# GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics and the constraints
# of both modes, for each level, with a manifest of the files and the commit.
# A work tree with changes is named in the manifest, since the views may then
# come from scripts that no commit holds.
# $(call handoff_manifest,FOLDER,RELEASE LINES)
define handoff_manifest
@commit=$$(git rev-parse HEAD) && \
  if [ -n "$$(git status --porcelain)" ]; then state="work tree dirty"; else state="work tree clean"; fi && \
  cd $(1) && { \
    echo "# Vallenar-RXBUF hand-off, written by make $@"; \
    $(2) \
    echo "commit $$commit ($$state)"; \
    echo "# md5 bytes file"; \
    find rxbuf rxbuf_lane -type f | sort | while read -r file; do \
      echo "$$(md5sum < $$file | cut -d ' ' -f 1) $$(stat -c %s $$file) $$file"; done; \
  } > manifest.txt
@if grep -q "work tree dirty" $(1)/manifest.txt; then \
  echo "handoff: WARNING the work tree has changes that no commit holds"; fi
@echo "handoff: $$(grep -c '^[0-9a-f]\{32\} ' $(1)/manifest.txt) files in $(1), listed in manifest.txt"
endef

# make handoff gathers release 3.0, the stacked derivative, make handoff-2.2
# release 2.2, make handoff-2.1 release 2.1, make handoff-2.0 release 2.0 and
# make handoff-1.1 release 1.1. Each comes from the folders that tools/views.mk names for its
# release (LANE_DIR, TOP_DIR for the layouts, LANE_OUT, TOP_OUT for the
# extracted SPEF, the views and the written constraints). Their constraints
# stand alone and are checked against the project's before they are gathered.
# Release 3.0's rules only read its layouts, so they are built first.
# make handoff gathers release 4.0, and make handoff-3.0 release 3.0 as make
# handoff did before release 4.0.
.PHONY: handoff-4.0 handoff-3.0 handoff-2.2 handoff-2.1 handoff-2.0 handoff-1.1 handoff-release
handoff: handoff-4.0
handoff-4.0: layout-rxbuf_power
	@$(MAKE) --no-print-directory RELEASE=4.0 handoff-release
handoff-3.0: layout-rxbuf_short
	@$(MAKE) --no-print-directory RELEASE=3.0 handoff-release
handoff-2.2:
	@$(MAKE) --no-print-directory RELEASE=2.2 handoff-release
handoff-2.1:
	@$(MAKE) --no-print-directory RELEASE=2.1 handoff-release
handoff-2.0:
	@$(MAKE) --no-print-directory RELEASE=2.0 handoff-release
handoff-1.1:
	@$(MAKE) --no-print-directory RELEASE=1.1 handoff-release
handoff_release = $(if $(filter 2.0 2.1 2.2 3.0 4.0,$(RELEASE)),$(RELEASE),1.1)
RELEASE_HANDOFF ?= $(BUILD)/handoff_$(handoff_release)
handoff_files_rxbuf_lane = $(LANE_DIR)/final.gds $(LANE_DIR)/final.v $(LANE_OUT)/final.spef $(RELEASE_LANE_VIEWS) \
    $(foreach mode,$(RELEASE_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(LANE_OUT)/sdc/rxbuf_lane_$(mode)_$(corner).sdc))
handoff_files_rxbuf = $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_OUT)/final.spef $(RELEASE_TOP_VIEWS) \
    $(foreach mode,$(RELEASE_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(TOP_OUT)/sdc/rxbuf_$(mode)_$(corner).sdc))
handoff-release: $(RELEASE_LANE_VIEWS) $(RELEASE_TOP_VIEWS) $(LANE_OUT)/final.spef $(TOP_OUT)/final.spef $(RELEASE_SDCS) \
    $(call release_gds,rxbuf_lane,$(LANE_DIR)) $(call release_gds,rxbuf,$(TOP_DIR)) check-handoff-sdc
	@for file in $(handoff_files_rxbuf_lane) $(handoff_files_rxbuf); do \
	  test -f $$file || { echo "handoff: missing $$file"; exit 1; }; done
	@rm -rf $(RELEASE_HANDOFF) && mkdir -p $(RELEASE_HANDOFF)/rxbuf $(RELEASE_HANDOFF)/rxbuf_lane
	@for level in $(LEVELS); do echo "handoff: $$level, release $(handoff_release)"; done
	@for file in $(handoff_files_rxbuf_lane); do \
	  cp $$file $(RELEASE_HANDOFF)/rxbuf_lane/$$(basename $$file | sed 's/^final\./rxbuf_lane./'); done
	@for file in $(handoff_files_rxbuf); do \
	  cp $$file $(RELEASE_HANDOFF)/rxbuf/$$(basename $$file | sed 's/^final\./rxbuf./'); done
	$(call handoff_manifest,$(RELEASE_HANDOFF),\
	  echo "release $(handoff_release) from $(LANE_DIR) and $(TOP_DIR)$(if $(filter-out $(LANE_DIR) $(TOP_DIR),$(LANE_OUT) $(TOP_OUT)), with views from $(LANE_OUT) and $(TOP_OUT))";)

# Release 1.0 as it was handed off, with the router's own SPEF and the
# project's constraints
HANDOFF := $(BUILD)/handoff
handoff-1.0: layout-rxbuf layout-rxbuf_lane lane-views top-views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rxbuf $(HANDOFF)/rxbuf_lane
	@for level in $(LEVELS); do \
	  echo "handoff: $$level"; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
	@cp $(LANE_VIEWS) $(HANDOFF)/rxbuf_lane/
	@cp $(TOP_VIEWS) $(HANDOFF)/rxbuf/
	$(call handoff_manifest,$(HANDOFF),)

# The full sign-off of every level of every release, then the project's own
# checks of each release. A failing check of one release does not stop the
# others'. The checks' output is also kept in $(SIGNOFF_CHECKS_LOG), and a
# failing run ends with a summary: make's lines for the rules that failed and
# the FAIL lines of the checks, apart from those of the probes and of the
# listed bench miss, whose checks fail on purpose and which print "probe
# NAME:" or "bench misses:" ahead of each line.
SIGNOFF_CHECKS_LOG := $(BUILD)/signoff_checks.log
# Each release's reports run on their own ahead of its other checks: the
# reports build the release's flat timing in a make of their own, and the
# crossing split reads it, so under -j2 both would otherwise time the same
# corner into the same folder at once (a clean run read a half-written report
# so).
signoff: $(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS) $(SPARE_LEVELS) $(METAL_LEVELS) $(SHORT_LEVELS) $(R40_LEVELS),signoff-$(level))
	@set -o pipefail; ( status=0; \
	$(MAKE) -k reports || status=1; \
	$(MAKE) -k check-scan check-reset check-gate || status=1; \
	$(MAKE) release-spef && $(MAKE) -k RELEASE=1.1 reports || status=1; \
	$(MAKE) -k RELEASE=1.1 check-scan check-reset check-gate || status=1; \
	$(MAKE) -k check-views check-handoff-sdc || status=1; \
	$(MAKE) RELEASE=2.0 release-spef && $(MAKE) -k RELEASE=2.0 reports || status=1; \
	$(MAKE) -k RELEASE=2.0 check-scan check-reset check-gate \
	  check-views check-handoff-sdc port-split bench-misses || status=1; \
	$(MAKE) RELEASE=2.1 release-spef && $(MAKE) -k RELEASE=2.1 reports || status=1; \
	$(MAKE) -k RELEASE=2.1 check-scan check-reset check-gate \
	  check-views check-handoff-sdc port-split spare-check spare-check-probe spare-pictures || status=1; \
	$(MAKE) RELEASE=2.2 release-spef && $(MAKE) -k RELEASE=2.2 reports || status=1; \
	$(MAKE) -k RELEASE=2.2 check-scan check-reset check-gate \
	  check-views check-handoff-sdc port-split tap-slack spare-check-metal spare-check-metal-probe \
	  mask-compare mask-compare-probe metal-picture || status=1; \
	$(MAKE) RELEASE=3.0 release-spef && $(MAKE) -k RELEASE=3.0 reports || status=1; \
	$(MAKE) -k RELEASE=3.0 check-scan check-reset check-gate \
	  check-views check-handoff-sdc port-split port-split-probe power-table spare-check spare-check-probe \
	  spare-pictures || status=1; \
	$(MAKE) -k check-floorplan-rxbuf_short check-floorplan-probe-rxbuf_short short-paths short-pictures \
	  check-lane-short check-lane-short-probe || status=1; \
	$(MAKE) RELEASE=4.0 release-spef && $(MAKE) -k RELEASE=4.0 reports || status=1; \
	$(MAKE) -k RELEASE=4.0 check-scan check-reset check-gate \
	  check-views check-handoff-sdc port-split spare-check spare-check-probe power-table || status=1; \
	$(MAKE) -k check-floorplan-rxbuf_power check-floorplan-probe-rxbuf_power check-local-gates \
	  check-expand-6 clock-sinks-probe power-pictures || status=1; \
	exit $$status ) 2>&1 | tee $(SIGNOFF_CHECKS_LOG) && exit 0; \
	echo "make signoff: FAILED; the rules that failed (the full output is in $(SIGNOFF_CHECKS_LOG)):"; \
	grep -E '^make(\[[0-9]+\])?: \*\*\* ' $(SIGNOFF_CHECKS_LOG) | sed 's/^/  /'; \
	echo "make signoff: the FAIL lines of the checks:"; \
	grep -E 'FAIL' $(SIGNOFF_CHECKS_LOG) | grep -v -E '^(probe |bench misses: )' | sed 's/^/  /'; \
	exit 1
# A measurement outside make signoff: flat timing in shift mode of releases
# 1.0 to 2.2, whose own checks time them flat in the functional mode only.
# Each release's flat timing runs again in a folder of its own with the shift
# runs added, after the release spef rules; the summary lists each release's
# report and the status of its run. A release that misses fails the target,
# and the others still run.
SHIFT_PROBE_RELEASES := 1.0 1.1 2.0 2.1 2.2
SHIFT_PROBE := $(BUILD)/shift_probe
.PHONY: shift-probe
shift-probe:
	@mkdir -p $(SHIFT_PROBE); status=0; : > $(SHIFT_PROBE)/summary.txt; \
	for release in $(SHIFT_PROBE_RELEASES); do \
	  if [ $$release != 1.0 ]; then $(MAKE) RELEASE=$$release release-spef || { status=1; \
	    echo "$$release release-spef failed" >> $(SHIFT_PROBE)/summary.txt; continue; }; fi; \
	  if $(MAKE) RELEASE=$$release REPORT_SHIFT=1 REPORT_BUILD=$(SHIFT_PROBE)/$$release flat-timing; \
	  then result=pass; else result=fail; status=1; fi; \
	  echo "$$release $$result $(SHIFT_PROBE)/$$release/flat_timing.rpt" >> $(SHIFT_PROBE)/summary.txt; \
	done; cat $(SHIFT_PROBE)/summary.txt; exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv; --release applies the release bars.
SIGNOFF_ARGS ?=
# Each run's time and the peak resident memory of its largest process go to
# $(BUILD)/signoff_usage, for the run record.
signoff-%: layout-%
	@echo "signoff: $*"
	@mkdir -p $(BUILD)/signoff_usage
	@/usr/bin/time -f "signoff-$*: %e s, largest process %M kB" -o $(BUILD)/signoff_usage/$*.txt \
	  signoff run signoff/$*.toml $(SIGNOFF_ARGS); status=$$?; cat $(BUILD)/signoff_usage/$*.txt; exit $$status

# The top's levels check reads the lane's own run.
signoff-rxbuf: signoff-rxbuf_lane
signoff-rxbuf_eco: signoff-rxbuf_lane_eco
signoff-rxbuf_1200mhz: signoff-rxbuf_lane_1200mhz
signoff-rxbuf_spare: signoff-rxbuf_lane_spare
signoff-rxbuf_metal: signoff-rxbuf_lane_spare r22-source
signoff-rxbuf_lane_short: eco-source
# The 3.0 top keeps the 2.2 top's ports, so its frozen check reads that layout.
# Its sign-off waits for the 2.2 top's: both plant their faults with a bench
# build each, and the two together overran the machine's 47 GB.
signoff-rxbuf_short: signoff-rxbuf_lane_short r22-source layout-rxbuf_metal signoff-rxbuf_metal
# The 4.0 top keeps the 2.2 top's ports, pins and outline, and plants the same
# faults with the same bench as the 2.2 and 3.0 tops, so it waits for both.
signoff-rxbuf_lane_power: r40-source layout-rxbuf_lane_spare
signoff-rxbuf_power: signoff-rxbuf_lane_power r40-source layout-rxbuf_metal signoff-rxbuf_metal signoff-rxbuf_short
$(foreach level,$(ECO_LEVELS) $(GRADE_LEVELS) $(SPARE_LEVELS),signoff-$(level)): eco-source

# Checks that CI runs
test: test-bench test-bench-eco test-bench-r22 test-bench-r40 test-grants-held test-grants-held-probe test-place test-equiv test-early test-early-short test-power test-floorplan test-gate
	@echo "test: every step passed"

test-bench:
	@echo "test: lock, design description, bench, coverage and mutants of both levels"
	signoff run signoff/rxbuf_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/bench_rxbuf_lane
	signoff run signoff/rxbuf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/bench

test-bench-eco: eco-source
	@echo "test: design, bench, coverage and mutants of both levels with the release 1.1 patches"
	signoff run signoff/rxbuf_lane_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/bench_rxbuf_lane_eco
	signoff run signoff/rxbuf_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/bench_rxbuf_eco

test-bench-r22: r22-source
	@echo "test: design, bench and coverage of the top with the release 2.2 patches, with more seeds of its tests"
	signoff run signoff/rxbuf_metal.toml --only lock,design,bench,coverage --out $(BUILD)/test/bench_rxbuf_metal

test-gate: check-gate

test-place: check-placed-rxbuf_lane

test-equiv: equiv-placed-rxbuf_lane

# The lane is placed here; the top is held to its constraints on its netlist.
test-early: $(BUILD)/rxbuf_lane/placed.def $(BUILD)/rxbuf/synth.v
	@echo "test: early sign-off of the lane on its placed layout"
	signoff run signoff/rxbuf_lane.toml --early $(BUILD)/rxbuf_lane/placed.def --out $(BUILD)/test/early_rxbuf_lane
	@echo "test: early sign-off of the top on its netlist"
	signoff run signoff/rxbuf.toml --early $(BUILD)/rxbuf/synth.v --out $(BUILD)/test/early_rxbuf

# The release 3.0 top is held to its constraints on its netlist. Its synthesis
# reads the release 2.2 source, so the source is written before make looks at
# the netlist's inputs.
test-early-short: r22-source
	@$(MAKE) --no-print-directory synth-short
	@echo "test: early sign-off of the release 3.0 top on its netlist"
	signoff run signoff/rxbuf_short.toml --early $(BUILD)/rxbuf_short/synth.v --out $(BUILD)/test/early_rxbuf_short

test-floorplan: check-floorplan-rxbuf_lane
