# Power table

LAYPNR ?= laypnr

# Release 3.0 keeps its table beside its reports, reads the sign-off runs of
# its two configurations, and takes the parasitics and the lane's view from
# the release's output folders (tools/views.mk).
ifeq ($(RELEASE),3.0)
POWER_BUILD ?= $(REPORT_BUILD)/power
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/rxbuf_short
POWER_LANE_SIGNOFF ?= $(BUILD)/signoff/rxbuf_lane_short
POWER_LIMITS ?= signoff/rxbuf_1200mhz.limits.toml
POWER_TOP_SPEF ?= $(TOP_OUT)/final.spef
POWER_LANE_SPEF ?= $(LANE_OUT)/final.spef
POWER_LANE_LIB ?= $(LANE_OUT)/views/rxbuf_lane_ss.lib
POWER_PERIOD_PS ?= $(GRADE_PERIOD_PS)
endif

# Release 2.2's lane is the 2.1 spare lane, signed off under its own name.
# Release 4.0 signs off each level's spare stage under the name of its routed
# folder. Both include the grade's locked limits.
ifeq ($(RELEASE),2.2)
POWER_LANE_SIGNOFF ?= $(POWER_SIGNOFF)/rxbuf_lane_spare
POWER_LIMITS ?= signoff/rxbuf_1200mhz.limits.toml
else ifeq ($(RELEASE),4.0)
POWER_TOP_SIGNOFF ?= $(POWER_SIGNOFF)/rxbuf_power
POWER_LANE_SIGNOFF ?= $(POWER_SIGNOFF)/rxbuf_lane_power
POWER_LIMITS ?= signoff/rxbuf_1200mhz.limits.toml
endif

# Release 4.0 replaces release 2.2 and must draw at most these shares of its
# power on the workload.
ifeq ($(RELEASE),4.0)
POWER_REFERENCE ?= $(BUILD)/power_2.2/power_table.csv
POWER_REFERENCE_NAME ?= release 2.2
POWER_MAX_CELLS_PCT ?= 75
POWER_MAX_BLOCK_PCT ?= 30

$(BUILD)/power_2.2/power_table.csv:
	$(MAKE) --no-print-directory RELEASE=2.2 POWER_BUILD=$(@D) power-table
endif
POWER_REFERENCE ?=

POWER_BUILD ?= $(BUILD)/power$(release_output)
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_TOP_SIGNOFF ?= $(POWER_SIGNOFF)/rxbuf$(release_level)
POWER_LANE_SIGNOFF ?= $(POWER_SIGNOFF)/rxbuf_lane$(release_level)
# Release 2.1 includes the grade's locked limits
POWER_LIMITS ?= signoff/rxbuf$(if $(filter 2.1,$(RELEASE)),_1200mhz,$(release_level)).limits.toml
POWER_THREADS ?= 1
POWER_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
POWER_SYMBOL_US ?= 35.7
# The page in doc/ is that of release 1.0.
POWER_TABLE ?= $(if $(release_output),$(POWER_BUILD)/power_table.rst,doc/power_table.rst)
# POWER_SOURCE names the runs and commit of the inputs on the page.
POWER_SOURCE ?=

# Inputs
# The activity is the workload run that sign-off's power check simulates. The
# levels' folders and sign-off runs follow RELEASE (checks.mk).
POWER_TOP_LAYOUT ?= $(RELEASE_TOP_DIR)/final.odb
POWER_TOP_SPEF ?= $(RELEASE_TOP_DIR)/final.spef
POWER_LANE_LAYOUT ?= $(RELEASE_LANE_DIR)/final.odb
POWER_LANE_SPEF ?= $(RELEASE_LANE_DIR)/final.spef
POWER_LANE_LIB ?= $(if $(filter 2.0,$(RELEASE)),$(BUILD)/rxbuf_lane_1200mhz,$(RELEASE_LANE_DIR))/views/rxbuf_lane_ss.lib
# The activity run's log names the core_clk period that the workload ran at,
# which the table sets against the release's period.
POWER_ACTIVITY_LOG ?= $(POWER_TOP_SIGNOFF)/activity/run.log
POWER_PERIOD_PS ?= $(if $(filter 2.0 2.1 2.2 4.0,$(RELEASE)),$(GRADE_PERIOD_PS),941.2)
POWER_TOP_ACTIVITY ?= $(POWER_TOP_SIGNOFF)/activity/activity.tcl
POWER_LANE_ACTIVITY ?= $(POWER_LANE_SIGNOFF)/activity/activity.tcl
power_inputs_rxbuf = $(POWER_TOP_LAYOUT) $(POWER_TOP_SPEF) $(POWER_LANE_LIB) $(POWER_TOP_ACTIVITY)
power_inputs_rxbuf_lane = $(POWER_LANE_LAYOUT) $(POWER_LANE_SPEF) $(POWER_LANE_ACTIVITY) $(POWER_TOP_ACTIVITY)
power_signoff = $(POWER_TOP_SIGNOFF)/report.json $(POWER_LANE_SIGNOFF)/report.json \
    $(POWER_TOP_SIGNOFF)/power/instances.tsv $(POWER_LIMITS)
$(call release_warn,power,$(power_inputs_rxbuf) $(power_inputs_rxbuf_lane) $(power_signoff))

# Input stamps
# The layouts and the activity have rules of their own elsewhere, so a stamp of
# their content stands in for them.
$(POWER_BUILD)/stamps/%.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(power_inputs_$*); do test -f $$file || { echo "power: missing input $$file"; exit 1; }; done
	@{ md5sum $(power_inputs_$*); echo '$(REPORT_VERSION)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "power: inputs of $* changed"; fi

# Power of each level, one session each
$(POWER_BUILD)/rxbuf.tsv: $(POWER_BUILD)/stamps/rxbuf.stamp scripts/power_breakdown.tcl \
    scripts/clock_sinks.tcl flow/settings.tcl
	@echo "power: the top from $(POWER_TOP_LAYOUT)"
	@mkdir -p $(@D)
	cd $(@D) && PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxbuf LAYOUT=$(abspath $(POWER_TOP_LAYOUT)) \
	  SPEF=$(abspath $(POWER_TOP_SPEF)) LANE_LIB=$(abspath $(POWER_LANE_LIB)) \
	  ACTIVITY=$(abspath $(POWER_TOP_ACTIVITY)) PORT_ACTIVITY=$(abspath $(POWER_TOP_ACTIVITY)) \
	  POWER_OUT=$(abspath $@) \
	  $(LAYPNR) -threads $(POWER_THREADS) -no_splash -exit -log power_rxbuf.log $(abspath scripts/power_breakdown.tcl)

$(POWER_BUILD)/rxbuf_lane.tsv: $(POWER_BUILD)/stamps/rxbuf_lane.stamp scripts/power_breakdown.tcl \
    scripts/clock_sinks.tcl flow/settings.tcl
	@echo "power: the lanes from $(POWER_LANE_LAYOUT)"
	@mkdir -p $(@D)
	cd $(@D) && PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxbuf_lane LAYOUT=$(abspath $(POWER_LANE_LAYOUT)) \
	  SPEF=$(abspath $(POWER_LANE_SPEF)) LANES='$(POWER_LANES)' \
	  ACTIVITY=$(abspath $(POWER_LANE_ACTIVITY)) PORT_ACTIVITY=$(abspath $(POWER_TOP_ACTIVITY)) \
	  POWER_OUT=$(abspath $@) \
	  $(LAYPNR) -threads $(POWER_THREADS) -no_splash -exit -log power_rxbuf_lane.log $(abspath scripts/power_breakdown.tcl)

# Table
# $(call power_table_command,PAGE,CSV,REFERENCE)
power_table_command = python3 scripts/power_breakdown.py --top $(POWER_BUILD)/rxbuf.tsv --lane $(POWER_BUILD)/rxbuf_lane.tsv \
  --signoff-top $(POWER_TOP_SIGNOFF)/report.json --signoff-lane $(POWER_LANE_SIGNOFF)/report.json \
  --signoff-instances $(POWER_TOP_SIGNOFF)/power/instances.tsv --limits $(POWER_LIMITS) \
  --symbol-us $(POWER_SYMBOL_US) --out $(1) --csv $(2) \
  --activity-log $(POWER_ACTIVITY_LOG) --period-ps $(POWER_PERIOD_PS) \
  $(if $(POWER_SOURCE),--source '$(POWER_SOURCE)') \
  $(if $(3),--reference $(3) --reference-name '$(POWER_REFERENCE_NAME)' \
  $(if $(POWER_MAX_CELLS_PCT),--max-cells-pct $(POWER_MAX_CELLS_PCT)) \
  $(if $(POWER_MAX_BLOCK_PCT),--max-block-pct $(POWER_MAX_BLOCK_PCT)))

.PHONY: power-table power-table-probe
power-table: $(POWER_BUILD)/rxbuf.tsv $(POWER_BUILD)/rxbuf_lane.tsv scripts/power_breakdown.py $(POWER_REFERENCE)
	@for file in $(power_signoff); do test -f $$file || { echo "power: missing input $$file"; exit 1; }; done
	$(call power_table_command,$(POWER_TABLE),$(POWER_BUILD)/power_table.csv,$(POWER_REFERENCE))

# Faults that the comparison must catch
# A reference whose standard cells draw a third of their own, and one cut
# short in a line, each in a folder of its own
POWER_PROBES := $(POWER_BUILD)/probes
power-table-probe: $(POWER_BUILD)/rxbuf.tsv $(POWER_BUILD)/rxbuf_lane.tsv scripts/power_breakdown.py $(POWER_REFERENCE)
	@test -n "$(POWER_REFERENCE)" || { echo "power probes: release $(RELEASE) has no reference table"; exit 1; }
	@mkdir -p $(POWER_PROBES)/low_reference $(POWER_PROBES)/cut_reference
	@awk -F, -v OFS=, '$$1 == "top logic" || $$1 ~ /^lane [0-9]+$$/ { $$5 = sprintf("%.3f", $$5 / 3) } { print }' \
	  $(POWER_REFERENCE) > $(POWER_PROBES)/low_reference/reference.csv
	@awk -F, -v OFS=, '$$1 == "lane 2" { NF = 3 } { print }' $(POWER_REFERENCE) > $(POWER_PROBES)/cut_reference/reference.csv
	$(call view_probe,low_reference,FAIL standard cells of both levels,\
	  $(call power_table_command,$(POWER_PROBES)/low_reference/power_table.rst,$(POWER_PROBES)/low_reference/power_table.csv,\
	  $(POWER_PROBES)/low_reference/reference.csv),$(POWER_PROBES))
	$(call view_probe,cut_reference,reference.csv: unparsed line: lane 2,\
	  $(call power_table_command,$(POWER_PROBES)/cut_reference/power_table.rst,$(POWER_PROBES)/cut_reference/power_table.csv,\
	  $(POWER_PROBES)/cut_reference/reference.csv),$(POWER_PROBES))
	@echo "probes: the power table failed on each spoiled reference"
