# --------------------------------------------------------------------
# stepping_b.mk
# Stepping B: patched sources and the metal-only ECO
# --------------------------------------------------------------------

STEPPING_B           ?= $(BUILD)/stepping_b
STEPPING_B_RTL_PATCH ?= eco/stepping_b_rtl.patch
STEPPING_B_TB_PATCH  ?= eco/stepping_b_tb.patch
STEPPING_B_RUNS      := port_disabled pinned_aging
STEPPING_B_LEVELS    := flb_bank flb_top
STEPPING_B_VARIANT   := stepping_b

# --------------------------------------------------------------------
# Patched copy and design files
# --------------------------------------------------------------------

STEPPING_B_SOURCES := $(wildcard rtl/* tb/*.sv tb/models/*) design.json designs/flb_bank.json \
                      designs/flb_load.json tools/sim_reset_xcheck.sh scripts/apply_patch.sh \
                      scripts/stepping_b_designs.py

.PHONY: stepping-b-sources
stepping-b-sources: $(STEPPING_B)/applied

$(STEPPING_B)/sources.hash: FORCE | $(BUILD)
	@for patch_file in $(STEPPING_B_RTL_PATCH) $(STEPPING_B_TB_PATCH); do \
	    [ -f $$patch_file ] || { echo "stepping B: $$patch_file is missing"; exit 1; }; \
	done
	$(call content_hash,$(STEPPING_B_SOURCES) $(STEPPING_B_RTL_PATCH) $(STEPPING_B_TB_PATCH),$(STEPPING_B_RUNS))

# The copy also holds the four-state run's script, which reads the
# design and bench beside it.
$(STEPPING_B)/applied: $(STEPPING_B)/sources.hash
	rm -rf $(STEPPING_B)/rtl $(STEPPING_B)/tb $(STEPPING_B)/designs $(STEPPING_B)/tools $@
	mkdir -p $(STEPPING_B)/tools
	cp -r rtl tb designs design.json $(STEPPING_B)/
	cp tools/sim_reset_xcheck.sh $(STEPPING_B)/tools/
	scripts/apply_patch.sh $(STEPPING_B) $(STEPPING_B_RTL_PATCH) $(STEPPING_B_TB_PATCH)
	python3 scripts/stepping_b_designs.py --copy $(STEPPING_B) --runs $(STEPPING_B_RUNS) --out $(STEPPING_B)
	touch $@

stepping_b_json  = $(STEPPING_B)/$1_b.json
stepping_b_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call stepping_b_json,$1))

# --------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------

# Sign-off compares the ECO netlist with this one, and the equivalence
# check takes its stages.
.PHONY: $(addprefix synth-b-,$(STEPPING_B_LEVELS))
$(addprefix synth-b-,$(STEPPING_B_LEVELS)): synth-b-%: $(BUILD)/%_b/synth.v

$(BUILD)/%_b/synth.v: $(STEPPING_B)/applied constraints/%.func.sdc $(SYNTH_TOOLING)
	rm -rf $(@D)/synth.stages
	mkdir -p $(@D)
	$(SYNTH) $* $(@D) constraints/$*.func.sdc $(BOXES_$*) $(THREADS) $(call stepping_b_files,$*) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

# --------------------------------------------------------------------
# Metal-only ECO on the final A database
# --------------------------------------------------------------------

# B's flow work folder holds only the ECO's database as the flow's
# filled stage, from which the flow's final report and GDS run as in A.
# Its constraints are A's latest written after the tree, since A's
# earlier stages clear the later files when they run again.
STEPPING_B_WORK   = $(abspath $(BUILD)/$*_b/flow)
STEPPING_B_RESULT = $(STEPPING_B_WORK)/results/asap7/$*/$(STEPPING_B_VARIANT)
STEPPING_B_MAKE   = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(STEPPING_B_WORK) FLOW_VARIANT=$(STEPPING_B_VARIANT) \
    FLB_ROOT=$(CURDIR) FLB_BUILD=$(abspath $(BUILD)) \
    SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$*/synth.v) SDC_FILE=$(FLOW_SDC) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) $(STEPPING_B_MAKE_$*)

# The top's final report and GDS take B's bank and A's load unit
STEPPING_B_MAKE_flb_top = FLB_BANK_VIEWS=$(abspath $(BUILD)/flb_bank_b/views) \
    ADDITIONAL_GDS="$(abspath $(BUILD)/flb_bank_b/final/flb_bank_b.gds $(BUILD)/flb_load/final/flb_load.gds)"
STEPPING_B_INPUTS_flb_top := $(BUILD)/flb_bank_b/views/written $(BUILD)/flb_load/final/written

.PHONY: $(addprefix eco-b-,$(STEPPING_B_LEVELS)) stepping-b
stepping-b: $(addprefix eco-b-,$(STEPPING_B_LEVELS)) views-b-flb_bank
$(addprefix eco-b-,$(STEPPING_B_LEVELS)): eco-b-%: $(BUILD)/%_b/final/written

$(BUILD)/%_b/eco.hash: $(BUILD)/%/final/written $$(STEPPING_B_INPUTS_$$*) FORCE
	$(call content_hash,$(BUILD)/$*/final/$*.odb constraints/$*.func.sdc $(BUILD)/$*/synth.v eco/stepping_b.tcl eco/pairing.tcl flow/scripts/corner_libraries.tcl \
	    $(LATE_INPUTS) $(STEPPING_B_INPUTS_$*),$(STEPPING_B_VARIANT))

$(BUILD)/%_b/final/written: $(BUILD)/%_b/eco.hash
	rm -rf $(STEPPING_B_WORK) $(@D)
	mkdir -p $(STEPPING_B_RESULT) $(@D)
	FLB_CORNER=slow FLB_DB=$(BUILD)/$*/final/$*.odb FLB_SDC=constraints/$*.func.sdc FLB_SYNTH_NETLIST=$(BUILD)/$*/synth.v FLB_OUT=$(STEPPING_B_RESULT)/6_1_fill.odb \
	    $(LAYOUT_RUN) eco/stepping_b.tcl > $(BUILD)/$*_b/eco.log 2>&1 || { tail -30 $(BUILD)/$*_b/eco.log; exit 1; }
	grep '^flb: ' $(BUILD)/$*_b/eco.log
	for stage in 6_final 5_route 5_1_grt 4_cts; do \
	    if [ -s $(FLOW_RESULT)/$$stage.sdc ]; then cp $(FLOW_RESULT)/$$stage.sdc $(STEPPING_B_RESULT)/6_1_fill.sdc; break; fi; \
	done
	test -s $(STEPPING_B_RESULT)/6_1_fill.sdc || { echo "$*_b: no constraints of A's tree or routing stages left"; exit 1; }
	if $(STEPPING_B_MAKE) do-6_report > $(BUILD)/$*_b/final.log 2>&1; then :; else \
	    grep -E '^\[ERROR' $(BUILD)/$*_b/final.log | tee $(@D)/faults.txt; \
	    echo "$*_b: the flow's final report stopped; GDS streamed for sign-off to judge"; \
	    test -s $(STEPPING_B_RESULT)/6_final.def || { tail -30 $(BUILD)/$*_b/final.log; exit 1; }; \
	fi
	$(STEPPING_B_MAKE) do-gds >> $(BUILD)/$*_b/final.log 2>&1 || { tail -30 $(BUILD)/$*_b/final.log; exit 1; }
	for ext in def gds v odb; do cp $(STEPPING_B_RESULT)/6_final.$$ext $(@D)/$*_b.$$ext; done
	if [ -s $(STEPPING_B_RESULT)/6_final.spef ]; then cp $(STEPPING_B_RESULT)/6_final.spef $(@D)/$*_b.spef; fi
	cp $(BUILD)/$*/final/scan_chains.txt $(@D)/scan_chains.txt
	touch $@

# Views of B's bank for the top, as A's are written
.PHONY: views-b-flb_bank
views-b-flb_bank: $(BUILD)/flb_bank_b/views/written

$(BUILD)/flb_bank_b/views/written: $(BUILD)/flb_bank_b/final/written flow/scripts/write_views.tcl \
                                   flow/scripts/corner_libraries.tcl constraints/flb_bank.func.sdc
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	    FLB_CORNER=$$corner FLB_DB=$(BUILD)/flb_bank_b/final/flb_bank_b.odb FLB_SPEF=$(BUILD)/flb_bank_b/final/flb_bank_b.spef \
	    FLB_SDC=constraints/flb_bank.func.sdc FLB_VIEWS=$(@D) \
	        $(LAYOUT_RUN) flow/scripts/write_views.tcl > $(@D)/$$corner.log 2>&1 \
	        || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	touch $@

# --------------------------------------------------------------------
# The project's own checks on B
# --------------------------------------------------------------------

stepping_b_final        = $(BUILD)/$1_b/final/$1_b
stepping_b_extra_libs_flb_bank =
stepping_b_extra_libs_flb_top  = $(BUILD)/flb_bank_b/views/flb_bank_$1.lib $(BUILD)/flb_load/views/flb_load_$1.lib
STEPPING_B_VIEWS_ENV := FLB_BANK_VIEWS=$(BUILD)/flb_bank_b/views FLB_LOAD_VIEWS=$(BUILD)/flb_load/views

.PHONY: stepping-b-checks routed-targets-b scan-shift-b flat-timing-b xcheck-b compare-steppings \
        $(addprefix routed-targets-b-,$(STEPPING_B_LEVELS)) $(addprefix scan-shift-b-,$(STEPPING_B_LEVELS)) \
        $(addprefix compare-steppings-,$(STEPPING_B_LEVELS))
stepping-b-checks: routed-targets-b scan-shift-b flat-timing-b xcheck-b compare-steppings

routed-targets-b: $(addprefix routed-targets-b-,$(STEPPING_B_LEVELS))
$(addprefix routed-targets-b-,$(STEPPING_B_LEVELS)): routed-targets-b-%: $(BUILD)/%_b/final/written
	@failed=0; \
	$(STEPPING_B_VIEWS_ENV) $(MAKE) --no-print-directory targets TARGET_LEVEL=$* \
	    TARGET_DEF=$(call stepping_b_final,$*).def || failed=1; \
	FLB_CORNER=slow FLB_DB=$(call stepping_b_final,$*).odb FLB_SPEF=$(call stepping_b_final,$*).spef \
	    FLB_SDC=constraints/$*.func.sdc FLB_EXTRA_LIBS="$(call stepping_b_extra_libs_$*,slow)" \
	    $(LAYOUT_RUN) scripts/port_skew.tcl > $(BUILD)/$*_b/port_skew.log 2>&1 || failed=1; \
	awk '/^Port-register/ { shown = 1 } shown || /^FAIL: /' $(BUILD)/$*_b/port_skew.log; \
	echo "routed targets of $*_b: $$([ $$failed -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$failed

STEPPING_B_SCAN_BLOCKS_flb_top := $(call stepping_b_final,flb_bank).v $(BUILD)/flb_bank_b/final/scan_chains.txt \
                                  $(call final_of,flb_load).v $(BUILD)/flb_load/final/scan_chains.txt

scan-shift-b: $(addprefix scan-shift-b-,$(STEPPING_B_LEVELS))
$(addprefix scan-shift-b-,$(STEPPING_B_LEVELS)): scan-shift-b-%: $(BUILD)/%_b/final/written
	SCAN_WORK=$(abspath $(BUILD))/scan/$*_b $(SCAN_SHIFT) $* $(call stepping_b_final,$*).v \
	    $(BUILD)/$*_b/final/scan_chains.txt $(STEPPING_B_SCAN_BLOCKS_$*)

# B's sign-off runs are the source. The netlists are named, so that a
# missing run fails rather than fall back on A's flow results.
flat-timing-b:
	FLB_OUT_flb_bank=$(abspath $(BUILD))/signoff/flb_bank_b FLB_OUT_flb_top=$(abspath $(BUILD))/signoff/flb_top_b \
	FLB_NETLIST_flb_bank=$(abspath $(BUILD))/signoff/flb_bank_b/layout/final.v \
	FLB_NETLIST_flb_top=$(abspath $(BUILD))/signoff/flb_top_b/layout/final.v \
	    $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_b

xcheck-b: $(STEPPING_B)/applied
	cd $(STEPPING_B) && FLB_BUILD=$(abspath $(BUILD))/tb/xcheck_b FLB_XCHECK_PLUSARGS=+stepping=b tools/sim_reset_xcheck.sh

# The script stays in the project and reads the design and bench of the copy
.PHONY: filter-turn-b
filter-turn-b: $(STEPPING_B)/applied
	FLB_SOURCES=$(STEPPING_B) FLB_BUILD=$(abspath $(BUILD))/tb/filter_turn_b FLB_FILTER_TURN_PLUSARGS=+stepping=b \
	    $(SIM_FILTER_TURN)

# B's bench list on the patched copy, through the sign-off command's bench
# group. Its own folder keeps the whole B run's reports in place.
.PHONY: bench-b
bench-b: $(STEPPING_B)/applied
	signoff run signoff/flb_top_b.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/bench/flb_top_b

.PHONY: log-skew-b
log-skew-b: $(STEPPING_B)/applied
	FLB_SOURCES=$(STEPPING_B) FLB_BUILD=$(abspath $(BUILD))/tb/log_skew_b FLB_LOG_SKEW_PLUSARGS=+stepping=b \
	    $(SIM_LOG_SKEW)

compare-steppings: $(addprefix compare-steppings-,$(STEPPING_B_LEVELS))
$(addprefix compare-steppings-,$(STEPPING_B_LEVELS)): compare-steppings-%: $(BUILD)/%_b/final/written
	$(PYTHON_EXE) scripts/compare_steppings.py --def-a $(call final_of,$*).def --def-b $(call stepping_b_final,$*).def \
	    --gds-a $(call final_of,$*).gds --gds-b $(call stepping_b_final,$*).gds --top $* \
	    > $(BUILD)/$*_b/compare.log 2>&1 || { cat $(BUILD)/$*_b/compare.log; exit 1; }
	cat $(BUILD)/$*_b/compare.log

# --------------------------------------------------------------------
# Equivalence of the ECO netlists with the patched RTL
# --------------------------------------------------------------------

# The hints are the stages of B's own synthesis. With A's, the check
# left the sweep's changed binding bits undecided and gave no answer.
STEPPING_B_EQUIV_flb_top := EQUIV_BOXES="flb_bank flb_load" EQUIV_CLOCKS="clk ring_clk"

.PHONY: $(addprefix equiv-b-,$(STEPPING_B_LEVELS))
$(addprefix equiv-b-,$(STEPPING_B_LEVELS)): equiv-b-%: $(BUILD)/%_b/final/written $(BUILD)/%_b/synth.v
	$(STEPPING_B_EQUIV_$*) $(EQUIV) $* $(call stepping_b_final,$*).v $(BUILD)/$*_b/synth.stages $(BUILD)/$*_b/equiv \
	    $(THREADS) $(call stepping_b_files,$*)
