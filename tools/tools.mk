# Synthesis, equivalence and simulation commands

SYNTH_VERSION := $(shell gatesyn --version)
EQUIV_VERSION := $(shell eqcheck --version)

# Kit libraries at the slow corner
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VT ?= RVT LVT
kit_lib_names = asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
    asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib \
    asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib \
    asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib \
    asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib
synth_libs = $(foreach vt,$(SYNTH_VT),$(addprefix $(BUILD)/$(1)/lib/,$(call kit_lib_names,$(vt)))) \
    $(foreach macro,$(filter-out $($(1)_blackboxes),$(call design_list,$(1),macros)),$(BUILD)/$(1)/lib/$(macro).lib)
# Layout may swap cells to every threshold voltage that it reads.
LAYOUT_VT ?= RVT LVT SLVT
layout_libs = $(foreach vt,$(LAYOUT_VT),$(addprefix $(BUILD)/$(1)/lib/,$(call kit_lib_names,$(vt)))) \
    $(foreach macro,$(filter-out $($(1)_blackboxes),$(call design_list,$(1),macros)),$(BUILD)/$(1)/lib/$(macro).lib)

# Unpack a library for the level that reads it
$(sort $(foreach level,$(LEVELS),$(call synth_libs,$(level)) $(call layout_libs,$(level)))): %.lib: $$(firstword $$(wildcard $(KIT_LIB_DIR)/$$(notdir $$*).lib.gz $(KIT_LIB_DIR)/$$(notdir $$*).lib))
	@mkdir -p $(@D)
	@case $< in *.gz) gunzip -c $< > $@.part ;; *) cp $< $@.part ;; esac
	@mv $@.part $@

# Synthesis
$(BUILD)/%/synth.stamp: $$(call design_list,$$*,files) constraints/$$*_func.sdc /opt/signoff/sdc.tcl tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_VERSION) vt=$(SYNTH_VT) boxes=$($*_blackboxes) parameters=$($*_parameters))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp $$(call synth_libs,$$*)
	@echo "synthesis: $* with $(SYNTH_VT) $($*_parameters)"
	@rm -rf $(@D)/stages
	@gatesyn tools/synth.tcl $* out $(@D) \
	    libs '$(call synth_libs,$*)' \
	    rtl '$(call design_list,$*,files)' \
	    sdc constraints/$*_func.sdc \
	    blackboxes '$($*_blackboxes)' \
	    parameters '$($*_parameters)' \
	    threads $(THREADS) > $(@D)/synth.log 2>&1 \
	    || { grep -h "ERROR\|synth:" $(@D)/synth.log; exit 1; }
	@cp constraints/$*_func.sdc $(@D)/synth.sdc
	@grep -h "synth:\|FLOW-040" $(@D)/synth.log

# Equivalence of the synthesized netlist and the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with copies one level down.
EQUIV_BUDGET_S ?= 3600
REAL_BUILD := $(shell realpath -m $(BUILD))
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(2)$(word)')))

$(BUILD)/eq/%/equiv.stamp: $(BUILD)/%/synth.v $$(call design_list,$$*,files) tools/eqcheck.yaml.in FORCE
	$(call content_stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) budget=$(EQUIV_BUDGET_S))

$(BUILD)/eq/%/equiv.pass: $(BUILD)/eq/%/equiv.stamp
	@echo "equivalence: $* synthesized netlist against the RTL"
	@rm -rf $(REAL_BUILD)/eq/$*/in $(REAL_BUILD)/eq/$*/job.yaml $(REAL_BUILD)/eq/$*/eqcheck.*
	@mkdir -p $(REAL_BUILD)/eq/$*/in
	@cp $(BUILD)/$*/synth.v $(REAL_BUILD)/eq/$*/in/synth.v
	@cp -r $(BUILD)/$*/stages $(REAL_BUILD)/eq/$*/in/stages
	@cp -l $(call synth_libs,$*) $(REAL_BUILD)/eq/$*/in/
	@gatesyn ref --top $* $(foreach lib,$(notdir $(call synth_libs,$*)),--lib $(REAL_BUILD)/eq/$*/in/$(lib)) \
	    $(foreach box,$($*_blackboxes),--blackbox $(box)) \
	    -o $(REAL_BUILD)/eq/$*/in/ref.v --findings $(REAL_BUILD)/eq/$*/in/ref.found \
	    $(call design_list,$*,files) > $(REAL_BUILD)/eq/$*/ref.log 2>&1 \
	    || { grep -h ERROR $(REAL_BUILD)/eq/$*/ref.log; exit 1; }
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(REAL_BUILD)/eq/$*/in/ref.found; \
	    then golden_x=dont_care; else golden_x=free; fi; \
	    echo "equivalence: golden_x $$golden_x"; \
	    sed -e "s|@TOP@|$*|" \
	    -e "s|@LIBS@|$(call quoted_list,$(notdir $(call synth_libs,$*)),in/)|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(call design_clocks,$*))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml.in > $(REAL_BUILD)/eq/$*/job.yaml
	@cd $(REAL_BUILD)/eq/$* && start=$$(date +%s); \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$$seconds" > eqcheck.seconds; \
	    grep -h "Verdict" eqcheck.out; \
	    echo "equivalence: $* exit $$status after $$seconds s"; \
	    test $$status -eq 0
	@touch $@

# Simulation of the top's bench on the RTL
# $(TEST) names the run, as the bench's +test plusarg does.
TEST ?= workload
SEED ?= 1
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
bench_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' designs/rxbuf.json $(1))

sim:
	@mkdir -p $(BUILD)/rxbuf/sim
	@echo "simulation: $(call bench_field,top) +test=$(TEST) seed $(SEED)"
	@poppy sim --timescale $(call bench_field,timescale) $(addprefix -I ,$(call bench_field,inc)) $(addprefix -v ,$(KIT_MODELS)) \
	    $(call design_list,rxbuf,files) $(call bench_field,files) \
	    --top $(call bench_field,top) --seed $(SEED) +test=$(TEST) > $(BUILD)/rxbuf/sim/$(TEST).log 2>&1; \
	    status=$$?; tail -n 3 $(BUILD)/rxbuf/sim/$(TEST).log; exit $$status

# Equivalence of the placed netlist and the RTL
# Scan is inserted after synthesis. The chains are held off with scan_en at 0,
# and the scan outputs leave the reference and a copy of the netlist.
$(BUILD)/eq/%/placed_equiv.stamp: $(BUILD)/%/placed.v $$(call design_list,$$*,files) tools/eqcheck.yaml.in FORCE
	$(call content_stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) budget=$(EQUIV_BUDGET_S) placed)

$(BUILD)/eq/%/placed_equiv.pass: $(BUILD)/eq/%/placed_equiv.stamp $(BUILD)/%/synth.v $$(call layout_libs,$$*)
	@echo "equivalence: $* placed netlist against the RTL"
	@rm -rf $(REAL_BUILD)/eq/$*/placed
	@mkdir -p $(REAL_BUILD)/eq/$*/placed/in
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, ports = re.subn(r"\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\))", "", text, count=1); \
	    text, outputs = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text); \
	    sys.exit("equivalence: scan_out not found in the placed netlist") if ports != 1 or outputs != 1 else None; \
	    open(sys.argv[2], "w").write(text)' $(BUILD)/$*/placed.v $(REAL_BUILD)/eq/$*/placed/in/synth.v
	@cp -r $(BUILD)/$*/stages $(REAL_BUILD)/eq/$*/placed/in/stages
	@cp -l $(call layout_libs,$*) $(REAL_BUILD)/eq/$*/placed/in/
	@gatesyn ref --top $* $(foreach lib,$(notdir $(call layout_libs,$*)),--lib $(REAL_BUILD)/eq/$*/placed/in/$(lib)) \
	    $(foreach box,$($*_blackboxes),--blackbox $(box)) --remove-port scan_out \
	    -o $(REAL_BUILD)/eq/$*/placed/in/ref.v --findings $(REAL_BUILD)/eq/$*/placed/in/ref.found \
	    $(call design_list,$*,files) > $(REAL_BUILD)/eq/$*/placed/ref.log 2>&1 \
	    || { grep -h ERROR $(REAL_BUILD)/eq/$*/placed/ref.log; exit 1; }
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(REAL_BUILD)/eq/$*/placed/in/ref.found; \
	    then golden_x=dont_care; else golden_x=free; fi; \
	    sed -e "s|@TOP@|$*|" \
	    -e "s|@LIBS@|$(call quoted_list,$(notdir $(call layout_libs,$*)),in/)|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(call design_clocks,$*))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml.in > $(REAL_BUILD)/eq/$*/placed/job.yaml
	@echo "constants: {scan_en: 0}" >> $(REAL_BUILD)/eq/$*/placed/job.yaml
	@cd $(REAL_BUILD)/eq/$*/placed && start=$$(date +%s); \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$$seconds" > eqcheck.seconds; \
	    grep -h "Verdict" eqcheck.out; \
	    echo "equivalence: $* placed netlist exit $$status after $$seconds s"; \
	    test $$status -eq 0
	@touch $@
