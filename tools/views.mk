# Top views and the view check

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

.PHONY: top-views check-views check-views-probe
top-views: $(TOP_VIEWS)

# View check
# Each view is timed in a wrapper against the routed netlists and their
# parasitics, at SS and FF. The top's flat run holds the four routed lanes.
VIEW_CHECK := $(BUILD)/view_check
VIEW_CHECK_CORNERS := ss ff
VIEW_CHECK_THREADS ?= 3
VIEW_TOLERANCE_PS ?= 5
view_lib_rxbuf = $(BUILD)/rxbuf/views/rxbuf_$(1).lib
view_lib_rxbuf_lane = $(BUILD)/rxbuf_lane/views/rxbuf_lane_$(1).lib
flat_netlists_rxbuf := $(BUILD)/rxbuf_lane/final.v $(BUILD)/rxbuf/final.v
flat_netlists_rxbuf_lane := $(BUILD)/rxbuf_lane/final.v
flat_spefs_rxbuf := $(BUILD)/rxbuf/final.spef $(BUILD)/rxbuf_lane/final.spef
flat_spefs_rxbuf_lane := $(BUILD)/rxbuf_lane/final.spef
flat_lane_spef_rxbuf := LANE_SPEF=$(abspath $(BUILD)/rxbuf_lane/final.spef)
flat_lane_spef_rxbuf_lane :=

# $(call view_check_command,LEVEL,CORNER,SOURCE,OUTPUT,ENVIRONMENT)
view_check_command = cd $(dir $(4)) && PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(call uppercase,$(2)) \
  SOURCE=$(3) FUNC_SDC=$(abspath constraints/$(1)_func.sdc) PORTS_OUT=$(abspath $(4)) $(5) \
  $(LAYPNR) -threads $(VIEW_CHECK_THREADS) -no_splash -exit -log $(basename $(notdir $(4))).log \
  $(abspath scripts/check_views.tcl)

$(VIEW_CHECK)/%/wrapper.v: $(BUILD)/%/final.v scripts/check_views.py
	@mkdir -p $(@D)
	python3 scripts/check_views.py wrapper --netlist $< --level $* --out $@

define view_check_rules
$(VIEW_CHECK)/$(1)/$(2)_flat.tsv: $(flat_netlists_$(1)) $(flat_spefs_$(1)) constraints/$(1)_func.sdc \
    scripts/check_views.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	$$(call view_check_command,$(1),$(2),flat,$$@,NETLISTS='$(abspath $(flat_netlists_$(1)))' \
	  SPEF=$(abspath $(BUILD)/$(1)/final.spef) $(flat_lane_spef_$(1)))

$(VIEW_CHECK)/$(1)/$(2)_view.tsv: $(call view_lib_$(1),$(2)) $(VIEW_CHECK)/$(1)/wrapper.v \
    constraints/$(1)_func.sdc scripts/check_views.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	$$(call view_check_command,$(1),$(2),view,$$@,VIEW=$(abspath $(call view_lib_$(1),$(2))) \
	  WRAPPER=$(abspath $(VIEW_CHECK)/$(1)/wrapper.v))
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(eval $(call view_check_rules,$(level),$(corner)))))

view_check_pairs := $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(level)_$(corner),$(VIEW_CHECK)/$(level)/$(corner)_flat.tsv,$(VIEW_CHECK)/$(level)/$(corner)_view.tsv))

# The comparison runs every time, since only the tolerance may have changed.
check-views: $(foreach pair,$(view_check_pairs),$(wordlist 2,3,$(subst $(comma), ,$(pair))))
	python3 scripts/check_views.py compare $(addprefix --pair ,$(view_check_pairs)) \
	  --tolerance $(VIEW_TOLERANCE_PS) --out $(VIEW_CHECK)/report.tsv

# Faults that the view check must catch
# Each probe spoils one input in a folder of its own and passes only if the
# check fails with the expected message.
VIEW_PROBES := $(VIEW_CHECK)/probes
# $(call view_probe,NAME,EXPECTED MESSAGE,COMMAND)
define view_probe
@echo "probe $(1): expecting \"$(2)\""
@mkdir -p $(VIEW_PROBES)/$(1)
@if ( $(3) ) > $(VIEW_PROBES)/$(1)/output.txt 2>&1; then \
  echo "probe $(1): the check passed, so it is blind to this fault"; exit 1; fi
@grep -h -m 3 "$(2)" $(VIEW_PROBES)/$(1)/output.txt \
  || { tail -n 5 $(VIEW_PROBES)/$(1)/output.txt; echo "probe $(1): failed for another reason"; exit 1; }
@echo "probe $(1): failed as expected"
endef

probe_wrapper := $(abspath $(VIEW_CHECK)/rxbuf/wrapper.v)

# Shift the setup arc of one grant input by twice the tolerance
VIEW_PROBE_SHIFT_PS = $(shell python3 -c 'print(2 * $(VIEW_TOLERANCE_PS))')
$(VIEW_PROBES)/shifted_arc/ss_view.tsv: $(call view_lib_rxbuf,ss) $(VIEW_CHECK)/rxbuf/wrapper.v \
    scripts/check_views.py scripts/check_views.tcl
	@mkdir -p $(@D)
	python3 scripts/check_views.py plant --lib $< --pin grant_valid \
	  --shift $(VIEW_PROBE_SHIFT_PS) --out $(@D)/rxbuf_ss.lib
	$(call view_check_command,rxbuf,ss,view,$@,VIEW=$(abspath $(@D))/rxbuf_ss.lib WRAPPER=$(probe_wrapper))

check-views-probe: $(VIEW_CHECK)/rxbuf/ss_flat.tsv $(VIEW_PROBES)/shifted_arc/ss_view.tsv
	$(call view_probe,shifted_arc,FAIL rxbuf_ss: grant_valid max,\
	  python3 scripts/check_views.py compare \
	  --pair rxbuf_ss$(comma)$(VIEW_CHECK)/rxbuf/ss_flat.tsv$(comma)$(VIEW_PROBES)/shifted_arc/ss_view.tsv \
	  --tolerance $(VIEW_TOLERANCE_PS) --out $(VIEW_PROBES)/shifted_arc/report.tsv)
	@mkdir -p $(VIEW_PROBES)/missing_view
	$(call view_probe,missing_view,input .* not found,\
	  $(call view_check_command,rxbuf,ss,view,$(VIEW_PROBES)/missing_view/ss_view.tsv,\
	  VIEW=$(abspath $(VIEW_PROBES))/missing_view/rxbuf_ss.lib WRAPPER=$(probe_wrapper)))
	@echo "probes: the view check failed on each spoiled input"
