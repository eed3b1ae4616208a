# Gate-level scan and reset checks

# Release
# RELEASE=1.1 runs the own checks, reports and power table on the ECO layouts
# and the patched source, with results in folders of their own. RELEASE=2.0
# runs them on the speed grade: its top, the release 1.1 lane as laid out, the
# same patched source and the grade's constraints. The level folders may be
# set elsewhere, to run a release on stand-in layouts. RELEASE=3.0 takes its
# level folders from LANE_DIR and TOP_DIR (tools/views.mk), so that one
# setting of TOP_DIR moves every check of the stacked top to a stand-in.
RELEASE ?= 1.0
ifeq ($(RELEASE),1.0)
release_level :=
release_lane_level :=
release_output :=
else ifeq ($(RELEASE),1.1)
release_level := _eco
release_lane_level := _eco
release_output := _1.1
else ifeq ($(RELEASE),2.0)
release_level := _1200mhz
release_lane_level := _eco
release_output := _2.0
else ifeq ($(RELEASE),2.1)
release_level := _spare
release_lane_level := _spare
release_output := _2.1
else ifeq ($(RELEASE),2.2)
release_level := _metal
release_lane_level := _spare
release_output := _2.2
else ifeq ($(RELEASE),3.0)
release_level := _short_spare
release_lane_level := _spare
release_output := _3.0
else ifeq ($(RELEASE),4.0)
release_level := _power_spare
release_lane_level := _power_spare
release_output := _4.0
else
$(error RELEASE is 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 or 4.0, not $(RELEASE))
endif
ifeq ($(RELEASE),$(filter $(RELEASE),3.0 4.0))
RELEASE_TOP_DIR ?= $(TOP_DIR)
RELEASE_LANE_DIR ?= $(LANE_DIR)
else
RELEASE_TOP_DIR ?= $(BUILD)/rxbuf$(release_level)
RELEASE_LANE_DIR ?= $(BUILD)/rxbuf_lane$(release_lane_level)
endif

# Name each release 1.0 file that a release 1.1 run reads, links followed
# $(call release_warn,WHAT,FILES)
release_old_places := $(BUILD)/rxbuf $(BUILD)/rxbuf_lane $(BUILD)/signoff/rxbuf $(BUILD)/signoff/rxbuf_lane \
    rtl tb sim model doc
release_warn = $(if $(filter 1.1 2.0 2.1 2.2 3.0 4.0,$(RELEASE)),$(foreach file,$(filter $(addsuffix /%,$(realpath $(release_old_places))),\
    $(sort $(realpath $(2)))),$(warning $(1): release $(RELEASE) reads $(file), a release 1.0 file)))

CHECK_BUILD ?= $(BUILD)/checks$(release_output)
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 1800
GATE_NETLIST ?= final.v
TOP_NETLIST ?= $(RELEASE_TOP_DIR)/$(GATE_NETLIST)
LANE_NETLIST ?= $(RELEASE_LANE_DIR)/$(GATE_NETLIST)
# The ECO keeps the placement and scan stitching of release 1.0, so the chain
# lengths of both releases are taken from the 1.0 placement logs. The stacked
# top of release 3.0 is stitched in its own placement, which its spare stage
# keeps, and its lanes are those of release 1.0. Both levels of release 4.0
# are stitched in their own placements.
ifeq ($(RELEASE),4.0)
TOP_PLACE_LOG ?= $(BUILD)/rxbuf_power/place.log
LANE_PLACE_LOG ?= $(BUILD)/rxbuf_lane_power/place.log
endif
TOP_PLACE_LOG ?= $(if $(filter 3.0,$(RELEASE)),$(BUILD)/rxbuf_short/place.log,$(BUILD)/rxbuf/place.log)
LANE_PLACE_LOG ?= $(BUILD)/rxbuf_lane/place.log
PROBE_BUILD = $(CHECK_BUILD)/probe
$(call release_warn,checks,$(TOP_NETLIST) $(LANE_NETLIST))

# Every check starts by clearing its own folder below CHECK_BUILD.
ifeq ($(strip $(CHECK_BUILD)),)
$(error CHECK_BUILD is empty)
endif

# Release 4.0 in the spare check and the crossing split
# Both rules set their folder or option with := for release 3.0 alone, and
# the spare check would otherwise write into release 2.1's folder. Release
# 4.0 therefore takes its own with override.
ifeq ($(RELEASE),4.0)
SPARE_LANE_DEF ?= $(LANE_DIR)/final.def
SPARE_TOP_DEF ?= $(TOP_DIR)/final.def
SPARE_LANE_LEF ?= $(LANE_OUT)/views/rxbuf_lane.lef
override SPARE_CHECK := $(CHECK_BUILD)/spare
override SPLIT_EVERY_SHARE := --every-share
endif

# Sources of the release
# Releases 1.1 and 2.0 simulate a copy of the patched source taken at the
# start of the run, because make eco-source lays the patched tree anew while a
# long run may still read it. Their design lists name files of that tree.
# Release 2.2 reads the source folder of its own patches, and its top's
# design list; its lane is that of release 1.1. Release 3.0 reads the same
# source through the design lists of the stacked top and its lane. Release
# 4.0 reads its own source through the design lists of both its levels.
ifneq ($(filter 1.1 2.0 2.1 2.2 3.0 4.0,$(RELEASE)),)
RELEASE_SOURCE ?= $(if $(filter 4.0,$(RELEASE)),$(BUILD)/r40/source,$(if $(filter 2.2 3.0,$(RELEASE)),$(BUILD)/r22/source,$(BUILD)/eco/source))
release_source_prefix := $(if $(filter 4.0,$(RELEASE)),build/r40/source/,$(if $(filter 2.2 3.0,$(RELEASE)),build/r22/source/,build/eco/source/))
release_design = $(if $(filter 4.0,$(RELEASE)),$(1)_power,$(if $(filter 3.0,$(RELEASE)),$(1)_short,$(if $(filter 2.2-rxbuf,$(RELEASE)-$(1)),rxbuf_metal,$(1)_eco)))
check_source := $(CHECK_BUILD)/source
check_source_copy := $(check_source)/applied.txt
check_file = $(addprefix $(check_source)/,$(1))
check_design = $(call check_file,$(patsubst $(release_source_prefix)%,%,$(patsubst build/eco/source/%,%,$(call release_list,$(1)))))
release_list = $(foreach file,$(call design_list,$(call release_design,$(1)),files),\
    $(if $(filter build/eco/source/% $(release_source_prefix)%,$(file)),$(file),\
    $(error designs/$(call release_design,$(1)).json names $(file), which is not in the patched source)))

$(check_source_copy): $(RELEASE_SOURCE)/applied.txt
	@echo "checks: copying the patched source from $(RELEASE_SOURCE) ($$(tr '\n' ' ' < $<))"
	@rm -rf $(check_source) && mkdir -p $(check_source)
	@cp -r $(addprefix $(RELEASE_SOURCE)/,rtl tb sim model) $(check_source)/
	@for part in rtl tb sim model; do diff -rq $(RELEASE_SOURCE)/$$part $(check_source)/$$part \
	    || { echo "checks: $(RELEASE_SOURCE) changed while it was copied"; exit 1; }; done
	@cp $< $@
else
check_source_copy :=
check_file = $(1)
check_design = $(call design_list,$(1),files)
endif

# Cell models of every threshold voltage
# The kit ships models of the regular threshold voltage only, so the other
# flavors are renamed copies. Every flop gets a 10 ps clock-to-output delay
# and all else stays at zero, so that a deeper clock branch cannot race the
# data launched at the same edge.
GATE_MODELS := $(addprefix $(CHECK_BUILD)/models/cells_,$(addsuffix .v,R L SL))
MEMORY_MODEL = $(call check_file,sim/fakeram7_256x256.v)

$(GATE_MODELS) &: scripts/cell_models.py FORCE
	@python3 scripts/cell_models.py --out $(CHECK_BUILD)/models $(KIT_MODELS) \
	    $(PLATFORM_DIR)/verilog/stdcell/empty.v

gate_sim = timeout --kill-after=30 $(CHECK_TIMEOUT_S) \
    poppy sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    $(addprefix -v ,$(GATE_MODELS) $(MEMORY_MODEL))

# Scan shift through every chain
# $(call scan_check,FOLDER,TOP NETLIST,LANE NETLIST[,COMMAND BEFORE THE SIMULATION])
define scan_check
set -o pipefail; rm -rf $(1); mkdir -p $(1)/in; start=$$SECONDS; \
echo "scan check: $(2) with lanes $(3)"; \
echo "scan check: chain lengths from $(TOP_PLACE_LOG) and $(LANE_PLACE_LOG)"; \
for source in $(2) $(3) $(TOP_PLACE_LOG) $(LANE_PLACE_LOG); do \
    test -f $$source || { echo "scan check: $$source not found" | tee $(1)/trace.log; exit 1; }; done; \
cp $(2) $(1)/in/top.v && cp $(3) $(1)/in/lane.v && \
cp $(TOP_PLACE_LOG) $(1)/in/top_place.log && cp $(LANE_PLACE_LOG) $(1)/in/lane_place.log || exit 1; \
python3 scripts/scan_chains.py trace --top $(1)/in/top.v --lane $(1)/in/lane.v \
    --top-log $(1)/in/top_place.log --lane-log $(1)/in/lane_place.log \
    --cells $(GATE_MODELS) $(MEMORY_MODEL) \
    --out $(1)/chains.json --plusargs $(1)/chains.args 2>&1 | tee $(1)/trace.log || exit 1; \
echo "scan check: traced in $$((SECONDS - start)) s"; \
$(4) \
$(gate_sim) $(1)/in/lane.v $(1)/in/top.v $(call check_file,tb/scan_shift_tb.sv) --top scan_shift_tb -f $(1)/chains.args 2>&1 | tee $(1)/sim.log; \
sim_status=$$?; \
echo "scan check: simulation exit $$sim_status after $$((SECONDS - start)) s"; \
python3 scripts/scan_chains.py report --trace $(1)/chains.json --log $(1)/sim.log | tee $(1)/report.log; \
report_status=$$?; \
test $$sim_status -eq 0 -a $$report_status -eq 0
endef

# Outputs after reset from an unknown state
# $(call reset_check,FOLDER,SOURCES)
define reset_check
set -o pipefail; rm -rf $(1); mkdir -p $(1); start=$$SECONDS; \
for source in $(2); do test -f $$source || { echo "reset check: $$source not found"; exit 1; }; done; \
echo "reset check: $(words $(2)) source files into $(1)"; \
$(gate_sim) $(2) $(call check_file,tb/reset_x_tb.sv) --top reset_x_tb 2>&1 | tee $(1)/sim.log; \
sim_status=$$?; \
echo "reset check: simulation exit $$sim_status after $$((SECONDS - start)) s"; \
test $$sim_status -eq 0 && grep -Eq '^reset_x: [1-9][0-9]* passed, 0 failed$$' $(1)/sim.log
endef

.PHONY: check-gate-level check-scan check-reset check-reset-netlist check-reset-rtl
check-gate-level: check-scan check-reset

check-scan: $(GATE_MODELS) $(check_source_copy)
	@$(call scan_check,$(CHECK_BUILD)/scan,$(TOP_NETLIST),$(LANE_NETLIST))

check-reset: check-reset-netlist check-reset-rtl

check-reset-netlist: $(GATE_MODELS) $(check_source_copy)
	@$(call reset_check,$(CHECK_BUILD)/reset_netlist,$(LANE_NETLIST) $(TOP_NETLIST))

check-reset-rtl: $(GATE_MODELS) $(check_source_copy)
	@$(call reset_check,$(CHECK_BUILD)/reset_rtl,$(call check_design,rxbuf))

# Probes
# Each probe hands a check a faulty input and passes only if the check fails
# for the reason planted.
# $(call expect_failure,NAME,CHECK,LOG,PATTERN)
define expect_failure
if ( $(2) ) > $(PROBE_BUILD)/$(1).log 2>&1; then \
    echo "probe $(1): the check passed, a failure was expected"; exit 1; fi; \
grep -E '$(4)' $(3) | head -n 6; \
grep -Eq '$(4)' $(3) || { echo "probe $(1): the check failed for another reason"; \
    tail -n 20 $(PROBE_BUILD)/$(1).log; exit 1; }; \
echo "probe $(1): the check failed as planted"
endef

probe_cells = --cells $(GATE_MODELS) $(MEMORY_MODEL)

.PHONY: probes probe-scan-cut probe-scan-bypass probe-scan-lockup probe-scan-length probe-scan-missing \
    probe-scan-unreadable probe-scan-timeout probe-reset-unreset
probes: probe-scan-cut probe-scan-bypass probe-scan-lockup probe-scan-length probe-scan-missing \
    probe-scan-unreadable probe-scan-timeout probe-reset-unreset

probe-scan-cut: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/scan_cut
	@python3 scripts/netlist_probe.py cut --netlist $(LANE_NETLIST) --module rxbuf_lane $(probe_cells) \
	    --out $(PROBE_BUILD)/scan_cut/rxbuf_lane.v
	@$(call expect_failure,scan_cut,$(call scan_check,$(PROBE_BUILD)/scan_cut/run,$(TOP_NETLIST),$(PROBE_BUILD)/scan_cut/rxbuf_lane.v),$(PROBE_BUILD)/scan_cut/run/report.log,fail .*chain stops)

probe-scan-bypass: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/scan_bypass
	@python3 scripts/netlist_probe.py bypass --netlist $(LANE_NETLIST) --module rxbuf_lane $(probe_cells) \
	    --out $(PROBE_BUILD)/scan_bypass/rxbuf_lane.v
	@$(call expect_failure,scan_bypass,$(call scan_check,$(PROBE_BUILD)/scan_bypass/run,$(TOP_NETLIST),$(PROBE_BUILD)/scan_bypass/rxbuf_lane.v),$(PROBE_BUILD)/scan_bypass/run/report.log,placement log reports|in no chain)

probe-scan-lockup: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/scan_lockup
	@python3 scripts/netlist_probe.py lockup --netlist $(LANE_NETLIST) --module rxbuf_lane $(probe_cells) \
	    --out $(PROBE_BUILD)/scan_lockup/rxbuf_lane.v
	@$(call expect_failure,scan_lockup,$(call scan_check,$(PROBE_BUILD)/scan_lockup/run,$(TOP_NETLIST),$(PROBE_BUILD)/scan_lockup/rxbuf_lane.v),$(PROBE_BUILD)/scan_lockup/run/report.log,no lockup latch between)

probe-scan-length: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)
	@$(call expect_failure,scan_length,$(call scan_check,$(PROBE_BUILD)/scan_length,$(TOP_NETLIST),$(LANE_NETLIST),python3 scripts/netlist_probe.py plusarg --file $(PROBE_BUILD)/scan_length/chains.args --name length8 --add 1 --out $(PROBE_BUILD)/scan_length/chains.args;),$(PROBE_BUILD)/scan_length/sim.log,chain 8 traced [0-9]+ .* shift fail)

probe-scan-missing: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)
	@$(call expect_failure,scan_missing,$(call scan_check,$(PROBE_BUILD)/scan_missing,$(PROBE_BUILD)/no_such_netlist.v,$(LANE_NETLIST)),$(PROBE_BUILD)/scan_missing/trace.log,not found)

probe-scan-unreadable: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/scan_unreadable
	@python3 scripts/netlist_probe.py unreadable --netlist $(LANE_NETLIST) --module rxbuf_lane $(probe_cells) \
	    --out $(PROBE_BUILD)/scan_unreadable/rxbuf_lane.v
	@$(call expect_failure,scan_unreadable,$(call scan_check,$(PROBE_BUILD)/scan_unreadable/run,$(TOP_NETLIST),$(PROBE_BUILD)/scan_unreadable/rxbuf_lane.v),$(PROBE_BUILD)/scan_unreadable/run/trace.log,lane.v:[0-9]+: (cannot read|expected))

probe-scan-timeout: CHECK_TIMEOUT_S = 1
probe-scan-timeout: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)
	@$(call expect_failure,scan_timeout,$(call scan_check,$(PROBE_BUILD)/scan_timeout,$(TOP_NETLIST),$(LANE_NETLIST)),$(PROBE_BUILD)/scan_timeout.log,simulation exit 124)

probe-reset-unreset: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/reset_unreset
	@python3 scripts/netlist_probe.py unreset --netlist $(TOP_NETLIST) --module rxbuf --submodules $(LANE_NETLIST) \
	    $(probe_cells) --port grant_ready --out $(PROBE_BUILD)/reset_unreset/rxbuf.v
	@$(call expect_failure,reset_unreset,$(call reset_check,$(PROBE_BUILD)/reset_unreset/run,$(LANE_NETLIST) $(PROBE_BUILD)/reset_unreset/rxbuf.v),$(PROBE_BUILD)/reset_unreset/run/sim.log,grant_ready unknown)

# Probes of the spare flops
# Release 2.1 holds spare flops, named spare_* with D, SE and SI tied low, that
# the scan check lists apart. One probe copies the lane's spare_0 flop under a
# name that is not a spare's, and the other moves that spare's SI from its tie
# net onto the output of a lane NAND2 gate, which is on no chain. Releases 2.2
# and 3.0 hold the same lane, and the 4.0 lane's spare groups take the same
# names.
ifneq ($(filter 2.1 2.2 3.0 4.0,$(RELEASE)),)
spare_flop = spare_0_SDFHx1_0
spare_flop_statement = /^ *SDFHx1_ASAP7_75t_[A-Z]+ $(spare_flop) /

.PHONY: probes-spare probe-scan-planted probe-scan-spare-untied
probes-spare: probe-scan-planted probe-scan-spare-untied
probes: probes-spare

probe-scan-planted: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/scan_planted
	@awk '$(spare_flop_statement) { copy = 1 } copy { text = text $$0 "\n" } { print } \
	    copy && /;/ { copy = 0; sub(/$(spare_flop)/, "planted_scan_flop", text); printf "%s", text }' \
	    $(LANE_NETLIST) > $(PROBE_BUILD)/scan_planted/rxbuf_lane.v
	@grep -q ' planted_scan_flop ' $(PROBE_BUILD)/scan_planted/rxbuf_lane.v || { echo "probe scan_planted: nothing planted"; exit 1; }
	@$(call expect_failure,scan_planted,$(call scan_check,$(PROBE_BUILD)/scan_planted/run,$(TOP_NETLIST),$(PROBE_BUILD)/scan_planted/rxbuf_lane.v),$(PROBE_BUILD)/scan_planted/run/report.log,1 lane scan flops are in no chain \(first planted_scan_flop\))

probe-scan-spare-untied: $(GATE_MODELS) $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/scan_spare_untied
	@net=$$(awk '/^ *[A-Za-z0-9_]+ [^ ]+ \(/ { master = $$1; name = $$2 } \
	    master ~ /^NAND2/ && name !~ /^spare_/ && match($$0, /\.Y\([A-Za-z_][A-Za-z0-9_]*\)/) { \
	    print substr($$0, RSTART + 3, RLENGTH - 4); exit }' $(LANE_NETLIST)); \
	    test -n "$$net" || { echo "probe scan_spare_untied: no signal net found"; exit 1; }; \
	    echo "probe scan_spare_untied: $(spare_flop) SI onto $$net"; \
	    awk -v net="$$net" '$(spare_flop_statement) { inside = 1 } \
	    inside && sub(/\.SI\([A-Za-z0-9_]+\)/, ".SI(" net ")") { inside = 0 } { print }' \
	    $(LANE_NETLIST) > $(PROBE_BUILD)/scan_spare_untied/rxbuf_lane.v
	@! cmp -s $(LANE_NETLIST) $(PROBE_BUILD)/scan_spare_untied/rxbuf_lane.v || { echo "probe scan_spare_untied: nothing planted"; exit 1; }
	@$(call expect_failure,scan_spare_untied,$(call scan_check,$(PROBE_BUILD)/scan_spare_untied/run,$(TOP_NETLIST),$(PROBE_BUILD)/scan_spare_untied/rxbuf_lane.v),$(PROBE_BUILD)/scan_spare_untied/run/report.log,lane spare flop $(spare_flop) is in no chain and has SI not tied low)
endif

# Lane clock gate against the edges the specification lets pass
# The lane bench's model gives the expected gate state at every core edge, and
# the check compares it with the lane's gated clock, which the sign-off bench
# may not look at.
LANE_GATE_TESTS ?= gate capture decisions readback core_reset random
lane_rtl = $(call check_design,rxbuf_lane)
lane_top_rtl = $(call check_file,rtl/rxbuf_lane.v)
lane_gate_rtl = $(call check_file,rtl/rxbuf_clock_gate.v)

# $(call gate_check,FOLDER,LANE SOURCES)
define gate_check
set -o pipefail; rm -rf $(1); mkdir -p $(1); failed=0; \
for source in $(2); do test -f $$source || { echo "gate check: $$source not found"; exit 1; }; done; \
for test in $(LANE_GATE_TESTS); do \
    echo "gate check: run $$test"; \
    timeout --kill-after=30 $(CHECK_TIMEOUT_S) poppy sim --timescale 1ns/1ps -nospecify \
        $(addprefix -v ,$(KIT_MODELS)) -I $(call check_file,tb) $(2) $(call check_file,tb/rxbuf_lane_tb.sv tb/lane_gate_tb.sv) \
        --top lane_gate_tb --seed 1 +test=$$test > $(1)/$$test.log 2>&1; \
    sim_status=$$?; grep -E '^lane gate:|GATE (PASS|FAIL)|GATE MISMATCH' $(1)/$$test.log | head -n 3; \
    if [ $$sim_status -ne 0 ] || ! grep -q '^GATE PASS' $(1)/$$test.log; then \
        echo "gate check: run $$test failed (exit $$sim_status)"; failed=1; fi; \
done; \
test $$failed -eq 0 && echo "gate check: every run passed"
endef

.PHONY: check-gate probe-gate-busy probe-gate-test-enable
check-gate: $(check_source_copy)
	@$(call gate_check,$(CHECK_BUILD)/gate,$(lane_rtl))

# Probes: the gate held open by the expander's busy term, and by an inverted
# test enable
probe-gate-busy: $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/gate_busy
	@sed 's/compressor_busy | expander_busy |/compressor_busy | 1'"'"'b1 |/' $(lane_top_rtl) > $(PROBE_BUILD)/gate_busy/rxbuf_lane.v
	@! cmp -s $(lane_top_rtl) $(PROBE_BUILD)/gate_busy/rxbuf_lane.v || { echo "probe gate_busy: nothing planted"; exit 1; }
	@$(call expect_failure,gate_busy,$(call gate_check,$(PROBE_BUILD)/gate_busy/run,$(filter-out $(lane_top_rtl),$(lane_rtl)) $(PROBE_BUILD)/gate_busy/rxbuf_lane.v),$(PROBE_BUILD)/gate_busy.log,GATE MISMATCH)

probe-gate-test-enable: $(check_source_copy)
	@mkdir -p $(PROBE_BUILD)/gate_test_enable
	@sed 's/\.SE   (test_enable)/.SE   (~test_enable)/' $(lane_gate_rtl) > $(PROBE_BUILD)/gate_test_enable/rxbuf_clock_gate.v
	@! cmp -s $(lane_gate_rtl) $(PROBE_BUILD)/gate_test_enable/rxbuf_clock_gate.v || { echo "probe gate_test_enable: nothing planted"; exit 1; }
	@$(call expect_failure,gate_test_enable,$(call gate_check,$(PROBE_BUILD)/gate_test_enable/run,$(filter-out $(lane_gate_rtl),$(lane_rtl)) $(PROBE_BUILD)/gate_test_enable/rxbuf_clock_gate.v),$(PROBE_BUILD)/gate_test_enable.log,GATE MISMATCH)

probes: probe-gate-busy probe-gate-test-enable
