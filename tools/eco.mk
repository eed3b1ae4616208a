# Release 1.1 ECO: synthesis of the patched RTL and the ECO stage

ECO_LEVELS := rxbuf_lane_eco rxbuf_eco
eco_base = $(patsubst %_eco,%,$(1))

# Patched sources come from the copy
$(ECO_SOURCE)/rtl/%: $(ECO_SOURCE)/applied.txt ;
$(ECO_SOURCE)/tb/%: $(ECO_SOURCE)/applied.txt ;
$(ECO_SOURCE)/sim/%: $(ECO_SOURCE)/applied.txt ;
$(ECO_SOURCE)/model/%: $(ECO_SOURCE)/applied.txt ;

# Synthesize the patched RTL with the 1.0 script and settings
$(BUILD)/%_eco/synth.stamp: $(ECO_SOURCE)/applied.txt $$(call design_list,$$*_eco,files) constraints/$$*_func.sdc \
    /opt/signoff/sdc.tcl tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_VERSION) vt=$(SYNTH_VT) boxes=$($*_blackboxes) parameters=$($*_parameters))

$(BUILD)/%_eco/synth.v: $(BUILD)/%_eco/synth.stamp $$(call synth_libs,$$*)
	@echo "synthesis: $* with the release 1.1 patches"
	@rm -rf $(@D)/stages
	@gatesyn tools/synth.tcl $* out $(@D) \
	    libs '$(call synth_libs,$*)' \
	    rtl '$(call design_list,$*_eco,files)' \
	    sdc constraints/$*_func.sdc \
	    blackboxes '$($*_blackboxes)' \
	    parameters '$($*_parameters)' \
	    threads $(THREADS) > $(@D)/synth.log 2>&1 \
	    || { grep -h "ERROR\|synth:" $(@D)/synth.log; exit 1; }
	@cp constraints/$*_func.sdc $(@D)/synth.sdc
	@grep -h "synth:" $(@D)/synth.log

# Find the changed cones
# Cell functions come from the kit's slow libraries; the top reads its
# blocks' pins from their views.
ECO_KIT_LIBS := $(filter-out %ccs%,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_RVT_SS_*.lib* \
    $(KIT_LIB_DIR)/asap7sc7p5t_*_LVT_SS_*.lib* $(KIT_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_*.lib*))
eco_libs_rxbuf_lane :=
eco_libs_rxbuf := $(KIT_LIB_DIR)/fakeram7_256x256.lib $(BUILD)/rxbuf_lane/views/rxbuf_lane_ss.lib

$(BUILD)/%_eco/eco_plan.tcl: $(BUILD)/%/final.odb $(BUILD)/%_eco/synth.v $$(eco_libs_$$*) \
    scripts/eco_cones.py scripts/scan_chains.py
	python3 scripts/eco_cones.py --routed $(BUILD)/$*/final.v --patched $(BUILD)/$*_eco/synth.v --top $* \
	  --liberty $(ECO_KIT_LIBS) $(eco_libs_$*) --hold-low scan_en test_mode --inserted-ports 'scan_out*' \
	  --plan $@ --report $(@D)/eco_plan.txt

# Run the ECO stage on the routed 1.0 database
# The top takes the ECO'd lane's views.
ECO_THREADS ?= $(LAYOUT_THREADS)
eco_inputs_rxbuf_lane :=
eco_inputs_rxbuf := $(BUILD)/rxbuf_lane_eco/views/rxbuf_lane.lef \
    $(foreach corner,$(LANE_CORNERS),$(BUILD)/rxbuf_lane_eco/views/rxbuf_lane_$(corner).lib)
eco_environment_rxbuf := ECO_BLOCK_DIR=$(abspath $(BUILD)/rxbuf_lane_eco)

$(BUILD)/%_eco/eco.stamp: flow/eco.tcl $(LAYOUT_COMMON) flow/%.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) threads=$(ECO_THREADS))

$(BUILD)/%_eco/final.odb $(BUILD)/%_eco/final.def $(BUILD)/%_eco/final.v &: $(BUILD)/%/final.odb \
    $(BUILD)/%_eco/eco_plan.tcl $(BUILD)/%_eco/eco.stamp $$(eco_inputs_$$*)
	cd $(BUILD)/$*_eco && DESIGN_NAME=$* RESULTS_DIR=$(abspath $(BUILD)/$*_eco) \
	  PLATFORM_DIR=$(PLATFORM_DIR) ECO_START=$(abspath $(BUILD)/$*/final.odb) \
	  ECO_PLAN=$(abspath $(BUILD)/$*_eco/eco_plan.tcl) $(eco_environment_$*) \
	  $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit -log eco.log $(abspath flow/eco.tcl)
