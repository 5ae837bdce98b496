# --------------------------------------------------------------------
# Makefile
# Sealane-FLB build, checks and sign-off
# --------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

LEVELS  := flb_load flb_bank flb_top
BUILD   := build
THREADS ?= 4

# Planned cell counts, for the report after synthesis
ESTIMATE_flb_bank := 19000
ESTIMATE_flb_load := 18000
ESTIMATE_flb_top  := 17000

# Hardened partitions, black boxes in the top's synthesis
BOXES_flb_top  := flb_bank,flb_load
BOXES_flb_bank := -
BOXES_flb_load := -

design_json = $(if $(filter flb_top,$1),design.json,designs/$1.json)
rtl_files   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$1))

# --------------------------------------------------------------------
# Content hashes
# --------------------------------------------------------------------

# A stage is redone when the sha256 of one of its inputs changes, never for
# a date alone. Each .hash file holds the sums and is rewritten only when
# they differ, so a touched file rebuilds nothing that is still current.
define content_hash
@mkdir -p $(@D)
@sha256sum $1 > $@.new
@echo 'settings: $2' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
.SECONDARY:
FORCE:

$(BUILD):
	@if [ ! -e $@ ]; then mkdir -p $@; fi

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

SYNTH_TOOLING := tools/synth.tcl tools/tools.mk

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

.SECONDEXPANSION:

$(BUILD)/%/synth.hash: FORCE | $(BUILD)
	$(call content_hash,$(call rtl_files,$*) constraints/$*.func.sdc $(SYNTH_TOOLING),$(BOXES_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	rm -rf $(@D)/synth.stages
	$(SYNTH) $* $(@D) constraints/$*.func.sdc $(BOXES_$*) $(THREADS) $(call rtl_files,$*) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	@awk -v estimate=$(ESTIMATE_$*) -v level=$* ' \
	    $$1 ~ /_ASAP7_75t_(R|L|SL)$$/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	    END { printf "%s: %d cells against %d planned (%+.0f%%), SLVT %.1f%%\n", \
	          level, cells, estimate, 100 * (cells / estimate - 1), 100 * slvt / cells }' \
	    $@ | tee $(@D)/synth.counts

# --------------------------------------------------------------------
# Floorplan and placement
# --------------------------------------------------------------------

# The layout runs the stock flow with the settings in flow/LEVEL/config.mk.
# FLOW_CONFIG, FLOW_SDC and FLOW_WORK are what a level's settings may read.
FLOW_CONFIG = $(abspath flow/$*/config.mk)
FLOW_SDC    = $(abspath constraints/$*.func.sdc)
FLOW_WORK   = $(abspath $(BUILD)/$*/flow)
FLOW_RESULT = $(FLOW_WORK)/results/asap7/$*/base
FLOW_INPUTS = $(wildcard flow/common.mk flow/$*/*) $(filter-out $(NOT_SCRIPTS_OF_$*),$(wildcard flow/scripts/*)) \
              constraints/$*.func.sdc constraints/$*.shift.sdc tools/tools.mk tools/router_settings.tcl $(VIEWS_OF_$*)

# Scripts that only the top or only the partitions read
TOP_SCRIPTS       := flow/scripts/macro_place_top.tcl flow/scripts/pdn_top.tcl flow/scripts/strip_fences.tcl \
                     flow/scripts/post_global_place_top.tcl
PARTITION_SCRIPTS := flow/scripts/macro_place_bank.tcl flow/scripts/pdn_partition.tcl
NOT_SCRIPTS_OF_flb_bank := $(TOP_SCRIPTS)
NOT_SCRIPTS_OF_flb_load := $(TOP_SCRIPTS)
NOT_SCRIPTS_OF_flb_top  := $(PARTITION_SCRIPTS)

# The stock flow is not safe under parallel make, so it runs serially even
# when levels are built side by side.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLB_ROOT=$(CURDIR) FLB_BUILD=$(abspath $(BUILD)) \
    SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$*/synth.v) SDC_FILE=$(FLOW_SDC) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

# After the floorplan, the stock flow must take its copy of the netlist
# as current, or every call starts again from the netlist.
FLOW_MAKE_ON = $(FLOW_MAKE) -o $(FLOW_RESULT)/1_2_yosys.v -o $(FLOW_RESULT)/1_2_yosys.sdc

.PHONY: floorplan place gpl $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) gpl-$(level))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb
$(addprefix gpl-,$(LEVELS)):       gpl-%:       $(BUILD)/%/gpl.def
$(addprefix place-,$(LEVELS)):     place-%:     $(BUILD)/%/place.def

$(BUILD)/%/floorplan.hash: $(BUILD)/%/synth.v FORCE
	$(call content_hash,$< $(FLOW_INPUTS),floorplan)

# The stock flow judges its stages by date alone, so a new floorplan
# starts from an empty work folder.
# A new floorplan starts the flow's work folder afresh, so every later
# stage must run again to fill it, even where its inputs hash the same.
# Otherwise the flow's finishing rebuilt the missing stages itself and
# wrote over the routed ECO's database.
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.hash
	rm -rf $(FLOW_WORK)
	rm -f $(foreach stage,gpl place cts grt route eco final,$(@D)/$(stage).hash)
	$(FLOW_MAKE) floorplan > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	cp $(FLOW_RESULT)/2_floorplan.odb $@

# Global placement alone, the last stage in CI
$(BUILD)/%/gpl.hash: $(BUILD)/%/floorplan.odb FORCE
	$(call content_hash,$< $(FLOW_INPUTS),gpl)

$(BUILD)/%/gpl.odb: $(BUILD)/%/gpl.hash
	$(FLOW_MAKE_ON) $(FLOW_RESULT)/3_3_place_gp.odb > $(@D)/gpl.log 2>&1 || { tail -30 $(@D)/gpl.log; exit 1; }
	cp $(FLOW_RESULT)/3_3_place_gp.odb $@

$(BUILD)/%/place.hash: $(BUILD)/%/gpl.odb FORCE
	$(call content_hash,$< $(FLOW_INPUTS),place)

# Detailed placement, then the flow's timing repair and legalization
$(BUILD)/%/place.odb: $(BUILD)/%/place.hash
	$(FLOW_MAKE_ON) place > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	$(FLOW_MAKE_ON) place_repair_timing > $(@D)/place_repair.log 2>&1 || { tail -30 $(@D)/place_repair.log; exit 1; }
	cp $(FLOW_RESULT)/3_6_place_repair_timing.odb $@

# --------------------------------------------------------------------
# Clock tree, routing and finishing
# --------------------------------------------------------------------

# The stages after placement have inputs of their own (flow/route.mk and
# flow/late/), so a change there redoes no placement. Each stage clears
# the flow's results from itself on, since the flow judges by date.
LATE_INPUTS = flow/route.mk $(wildcard flow/late/*) constraints/$*.func.sdc tools/tools.mk tools/router_settings.tcl

.PHONY: cts grt route final $(foreach level,$(LEVELS),cts-$(level) grt-$(level) route-$(level) final-$(level))
cts:   $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
$(addprefix cts-,$(LEVELS)):   cts-%:   $(BUILD)/%/cts.odb
$(addprefix grt-,$(LEVELS)):   grt-%:   $(BUILD)/%/grt.odb
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/route.odb
$(addprefix final-,$(LEVELS)): final-%: $(BUILD)/%/final/written

$(BUILD)/%/cts.hash: $(BUILD)/%/place.odb FORCE
	$(call content_hash,$< $(LATE_INPUTS),cts)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.hash
	rm -f $(FLOW_RESULT)/4_* $(FLOW_RESULT)/5_* $(FLOW_RESULT)/6_*
	$(FLOW_MAKE_ON) cts > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	cp $(FLOW_RESULT)/4_cts.odb $@

$(BUILD)/%/grt.hash: $(BUILD)/%/cts.odb FORCE
	$(call content_hash,$< $(LATE_INPUTS),grt)

$(BUILD)/%/grt.odb: $(BUILD)/%/grt.hash
	rm -f $(FLOW_RESULT)/5_* $(FLOW_RESULT)/6_*
	$(FLOW_MAKE_ON) grt > $(@D)/grt.log 2>&1 || { tail -30 $(@D)/grt.log; exit 1; }
	cp $(FLOW_RESULT)/5_1_grt.odb $@

$(BUILD)/%/route.hash: $(BUILD)/%/grt.odb FORCE
	$(call content_hash,$< $(LATE_INPUTS),route)

$(BUILD)/%/route.odb: $(BUILD)/%/route.hash
	rm -f $(FLOW_RESULT)/5_2_* $(FLOW_RESULT)/5_3_* $(FLOW_RESULT)/5_route* $(FLOW_RESULT)/6_*
	$(FLOW_MAKE_ON) route > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	cp $(FLOW_RESULT)/5_route.odb $@

# Port registers that routing left well ahead of their clock's mean
# arrival get one more clock buffer, by an ECO on the routed database
# with its own extraction. The flow's finishing then starts from it.
.PHONY: $(addprefix eco-,$(LEVELS))
$(addprefix eco-,$(LEVELS)): eco-%: $(BUILD)/%/eco.odb

# At the top, routed wires near the slew limit are then split by a buffer
# each, on the router's own extraction.
SLEW_ECO_flb_top := flow/flb_top/eco_slew.tcl

$(BUILD)/%/eco.hash: $(BUILD)/%/route.odb $$(VIEWS_OF_$$*) FORCE
	$(call content_hash,$< $(LATE_INPUTS) $(VIEWS_OF_$*) $(SLEW_ECO_$*),eco)

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.hash
	FLB_CORNER=slow FLB_DB=$(BUILD)/$*/route.odb FLB_OUT=$(@D)/eco_early.txt FLB_SDC=constraints/$*.func.sdc \
	FLB_EXTRA_LIBS="$(call extra_libs_$*,slow)" FLB_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(LAYOUT_RUN) flow/late/eco_find_early.tcl > $(@D)/eco_find.log 2>&1 || { tail -30 $(@D)/eco_find.log; exit 1; }
	grep '^flb: ' $(@D)/eco_find.log
	if [ -s $(@D)/eco_early.txt ]; then \
	    FLB_DB=$(BUILD)/$*/route.odb FLB_EARLY=$(@D)/eco_early.txt FLB_OUT=$@ \
	        $(LAYOUT_RUN) flow/late/eco_port_clock.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }; \
	    grep '^flb: ' $(@D)/eco.log; \
	else \
	    cp $(BUILD)/$*/route.odb $@; \
	fi
	$(if $(SLEW_ECO_$*),FLB_CORNER=slow FLB_DB=$@ FLB_OUT=$(@D)/eco_slew.odb FLB_SDC=constraints/$*.func.sdc \
	FLB_EXTRA_LIBS="$(call extra_libs_$*,slow)" FLB_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(LAYOUT_RUN) $(SLEW_ECO_$*) > $(@D)/eco_slew.log 2>&1 || { tail -30 $(@D)/eco_slew.log; exit 1; }; \
	grep '^flb: ' $(@D)/eco_slew.log | tail -40; mv $(@D)/eco_slew.odb $@)
	cp $@ $(FLOW_RESULT)/5_route.odb

# Fill, extraction, the final netlist and GDS, and the files that
# sign-off reads, under the names of signoff/LEVEL.toml
$(BUILD)/%/final.hash: $(BUILD)/%/eco.odb $$(FINAL_GDS_OF_$$*) FORCE
	$(call content_hash,$< $(LATE_INPUTS) $(FINAL_GDS_OF_$*),final)

# The flow's final report stops when its extraction finds shorts, after
# the final database, DEF and netlist are written. The GDS is then
# streamed all the same, so that sign-off, which extracts for itself,
# judges the layout and its faults; the stop is kept in final/faults.txt
# and the flow's SPEF is missing.
$(BUILD)/%/final/written: $(BUILD)/%/final.hash
	rm -f $(FLOW_RESULT)/6_* $(@D)/*
	mkdir -p $(@D) $(BUILD)/$*/synth
	if $(FLOW_MAKE_ON) finish > $(BUILD)/$*/final.log 2>&1; then \
	    $(FLOW_MAKE_ON) gds >> $(BUILD)/$*/final.log 2>&1 || { tail -30 $(BUILD)/$*/final.log; exit 1; }; \
	else \
	    grep -E '^\[ERROR' $(BUILD)/$*/final.log | tee $(@D)/faults.txt; \
	    echo "$*: the flow's final report stopped; GDS streamed for sign-off to judge"; \
	    test -s $(FLOW_RESULT)/6_final.def || { tail -30 $(BUILD)/$*/final.log; exit 1; }; \
	    $(FLOW_MAKE_ON) do-gds >> $(BUILD)/$*/final.log 2>&1 || { tail -30 $(BUILD)/$*/final.log; exit 1; }; \
	fi
	cp $(BUILD)/$*/synth.v $(BUILD)/$*/synth/$*.v
	for ext in def gds v odb; do cp $(FLOW_RESULT)/6_final.$$ext $(@D)/$*.$$ext; done
	if [ -s $(FLOW_RESULT)/6_final.spef ]; then cp $(FLOW_RESULT)/6_final.spef $(@D)/$*.spef; fi
	cp $(FLOW_WORK)/results/asap7/$*/base/scan_chains.txt $(@D)/scan_chains.txt
	touch $@

# The top merges the routed partitions' GDS
FINAL_GDS_OF_flb_top := $(BUILD)/flb_bank/final/flb_bank.gds $(BUILD)/flb_load/final/flb_load.gds
$(FINAL_GDS_OF_flb_top): $$(@D)/written ;

# --------------------------------------------------------------------
# Timing views
# --------------------------------------------------------------------

# LEF and one Liberty file a corner, from the routed level and its
# extracted parasitics. Each corner is written in a session of its own,
# because a session with several corners mixes their delays. The top's
# views are for the hand-off and read its partitions' views.
PARTITIONS   := flb_bank flb_load
VIEW_CORNERS := slow typical fast
VIEWS_OF_flb_top := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef \
                    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib))

# Stepping B is built by a metal-only ECO into folders of the same name
# with a suffix (build/flb_bank_b, build/flb_top_b). The load unit does
# not change, so B reads A's.
SUFFIX_A       :=
SUFFIX_B       := _b
CHANGED_IN_B   := flb_bank flb_top
stepped         = $(if $(filter $1,$(CHANGED_IN_B)),$1$(SUFFIX_$2),$1)
stepping_of     = $(if $(filter %$(SUFFIX_B),$1),B,A)
design_of       = $(patsubst %$(SUFFIX_B),%,$1)
level_sdc       = $(firstword $(wildcard constraints/$1.$2.sdc) constraints/$(call design_of,$1).$2.sdc)

# A stepping's own folders are judged by their files, so that no rule of
# stepping A is run on them.
final_input  = $(if $(filter $1,$(LEVELS)),$(BUILD)/$1/final/written,$(BUILD)/$1/final/$1.odb)
views_folder = $(BUILD)/$(call stepped,$1,$(call stepping_of,$2))/views
is_top       = $(filter flb_top,$(call design_of,$1))
view_inputs  = $(if $(call is_top,$1),$(foreach level,$(PARTITIONS),$(call views_folder,$(level),$1)/written))
view_libs    = $(if $(call is_top,$1),$(foreach level,$(PARTITIONS),$(call views_folder,$(level),$1)/$(level)_$2.lib))
VIEW_LEVELS := $(LEVELS) $(addsuffix $(SUFFIX_B),$(CHANGED_IN_B))

.PHONY: views $(addprefix views-,$(VIEW_LEVELS))
views: $(addprefix views-,$(PARTITIONS))
$(addprefix views-,$(VIEW_LEVELS)): views-%: $(BUILD)/%/views/written
$(VIEWS_OF_flb_top): $$(@D)/written ;

$(BUILD)/%/views/written: $$(call final_input,$$*) $$(call view_inputs,$$*) $$(call level_sdc,$$*,func) \
        flow/scripts/write_views.tcl flow/scripts/corner_libraries.tcl
	@test -s $(BUILD)/$*/final/$*.spef || { echo "views of $*: no parasitics in $(BUILD)/$*/final"; exit 1; }
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	    FLB_CORNER=$$corner FLB_DB=$(BUILD)/$*/final/$*.odb FLB_SPEF=$(BUILD)/$*/final/$*.spef \
	    FLB_SDC=$(call level_sdc,$*,func) FLB_VIEWS=$(@D) FLB_EXTRA_LIBS="$(call view_libs,$*,$$corner)" \
	        $(LAYOUT_RUN) flow/scripts/write_views.tcl > $(@D)/$$corner.log 2>&1 \
	        || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	touch $@

# --------------------------------------------------------------------
# Timing after placement
# --------------------------------------------------------------------

# Worst setup at the slow corner and hold at the fast one, with the
# constraints' derates and uncertainty, from placement parasitics
.PHONY: $(addprefix timing-,$(LEVELS))
$(addprefix timing-,$(LEVELS)): timing-%: $(BUILD)/%/place.odb
	for corner in slow fast; do \
	    FLB_CORNER=$$corner FLB_DB=$< FLB_SDC=constraints/$*.func.sdc FLB_EXTRA_LIBS="$(call extra_libs_$*,$$corner)" \
	        $(LAYOUT_RUN) flow/scripts/placed_timing.tcl > $(BUILD)/$*/timing_$$corner.rpt 2>&1 \
	        || { tail -20 $(BUILD)/$*/timing_$$corner.rpt; exit 1; }; \
	    grep -E '^(corner|worst slack|tns)' $(BUILD)/$*/timing_$$corner.rpt; \
	done

# The top places the partitions from their views
$(BUILD)/flb_top/floorplan.hash: $(VIEWS_OF_flb_top)

extra_libs_flb_top = $(call view_libs,flb_top,$1)

# --------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------

.PHONY: $(addprefix picture-,$(LEVELS)) $(addprefix picture-routed-,$(LEVELS))
$(addprefix picture-,$(LEVELS)): picture-%: $(BUILD)/%/place.png

PICTURE_LEFS_flb_bank := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
PICTURE_LEFS_flb_top  := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                         $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)

# The routed picture reads the partitions' routed abstracts at the top
$(addprefix picture-routed-,$(LEVELS)): picture-routed-%: $(BUILD)/%/final/written scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLB_ROUTED=1 FLB_DEF=$(BUILD)/$*/final/$*.def FLB_PNG=$(BUILD)/$*/final.png \
	    FLB_LEFS="$(PICTURE_LEFS_$*)" openroad -no_splash -threads 1 -exit scripts/layout_picture.tcl \
	    > $(BUILD)/$*/picture_routed.log 2>&1 || { tail -20 $(BUILD)/$*/picture_routed.log; exit 1; }
	@ls -l $(BUILD)/$*/final.png

$(BUILD)/%/place.png: $(BUILD)/%/place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLB_DEF=$< FLB_PNG=$@ FLB_LEFS="$(PICTURE_LEFS_$*)" \
	    openroad -no_splash -threads 1 -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	@ls -l $@

# DEF and Verilog of a saved database, for the checks
$(BUILD)/%.def: $(BUILD)/%.odb
	DB=$< DEF=$@ NETLIST=$(basename $@).v $(DUMP_DB) > $(basename $@).dump.log 2>&1 \
	    || { tail -20 $(basename $@).dump.log; exit 1; }

# --------------------------------------------------------------------
# Checks after placement
# --------------------------------------------------------------------

# Unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies stop the flow here.
.PHONY: $(addprefix check-gpl-,$(LEVELS))
$(addprefix check-gpl-,$(LEVELS)): check-gpl-%: $(BUILD)/%/gpl.def
	LEVEL=$* DB=$(BUILD)/$*/gpl.odb SDC=constraints/$*.func.sdc $(CHECK_PLACED)
	LEVEL=$* DB=$(BUILD)/$*/gpl.odb SDC=constraints/$*.shift.sdc $(CHECK_PLACED)

# Equivalence of the netlist after global placement with the RTL
.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/gpl.def
	$(EQUIV) $* $(BUILD)/$*/gpl.v $(BUILD)/$*/synth.stages $(BUILD)/$*/equiv $(THREADS) $(call rtl_files,$*)

# Floorplan and scan targets, by the layout's own scripts. Each check ends
# with a non-zero status on any miss or unreadable input.
TARGET_LEVEL   ?= flb_bank
TARGET_DEF     ?= $(BUILD)/$(TARGET_LEVEL)/gpl.def
TARGET_SCRIPTS := check_floorplan check_scan check_spares
TARGET_SET     ?=

.PHONY: targets
targets: $(TARGET_DEF)
	@failed=0; \
	for check in $(TARGET_SCRIPTS); do \
	    log=$(dir $(TARGET_DEF))$$check.log; \
	    if openroad -python -exit scripts/$$check.py --level $(TARGET_LEVEL) --def $(TARGET_DEF) \
	            $(addprefix --set ,$(TARGET_SET)) > $$log 2>&1; then \
	        status=pass; \
	    else \
	        status="FAIL (exit $$?, see $$log)"; failed=1; \
	    fi; \
	    sed -n '/^---/,/ passed, /p;/^FAIL: /p' $$log; \
	    echo "$$check: $$status"; \
	done; \
	exit $$failed

# --------------------------------------------------------------------
# The project's own sign-off scripts
# --------------------------------------------------------------------

final_of = $(BUILD)/$1/final/$1

# Floorplan, scan and spare targets on each level's final DEF, then clock
# insertion and port-register skew at the slow corner on its final
# database and extracted parasitics
.PHONY: routed-targets $(addprefix routed-targets-,$(LEVELS))
routed-targets: $(addprefix routed-targets-,$(LEVELS))
$(addprefix routed-targets-,$(LEVELS)): routed-targets-%: $(BUILD)/%/final/written
	@failed=0; \
	$(MAKE) --no-print-directory targets TARGET_LEVEL=$* TARGET_DEF=$(call final_of,$*).def || failed=1; \
	FLB_CORNER=slow FLB_DB=$(call final_of,$*).odb FLB_SPEF=$(call final_of,$*).spef \
	    FLB_SDC=constraints/$*.func.sdc FLB_EXTRA_LIBS="$(call extra_libs_$*,slow)" \
	    $(LAYOUT_RUN) scripts/port_skew.tcl > $(BUILD)/$*/port_skew.log 2>&1 || failed=1; \
	awk '/^Port-register/ { shown = 1 } shown || /^FAIL: /' $(BUILD)/$*/port_skew.log; \
	echo "routed targets of $*: $$([ $$failed -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$failed

# Shift through every chain of each level's final netlist; the top's
# chains run through the partitions' final netlists
SCAN_BLOCKS_flb_top := $(foreach level,$(PARTITIONS),$(call final_of,$(level)).v $(BUILD)/$(level)/final/scan_chains.txt)

.PHONY: scan-shift $(addprefix scan-shift-,$(LEVELS))
scan-shift: $(addprefix scan-shift-,$(LEVELS))
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(BUILD)/%/final/written
	SCAN_WORK=$(abspath $(BUILD))/scan/$* $(SCAN_SHIFT) $* $(call final_of,$*).v $(BUILD)/$*/final/scan_chains.txt \
	    $(SCAN_BLOCKS_$*)

# The top with the partitions' netlists and parasitics in place of
# their views, both modes, in one session a corner
FLAT_CORNERS ?= slow fast
FLAT_DIR     ?= $(BUILD)/flat

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/timing_$$corner.rpt; \
	    FLB_CORNER=$$corner $(LAYOUT_RUN) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL: |NOTE: |\*  )' $$log; \
	    sed -n '/^---- summary/,/^$$/p' $$log; \
	    tail -1 $$log; \
	done; \
	exit $$failed

# Four-state run from reset: no control output unknown
.PHONY: xcheck
xcheck:
	FLB_BUILD=$(abspath $(BUILD))/tb/xcheck $(SIM_RESET_XCHECK)

# The bench's run past the filter's first turn, about two minutes
.PHONY: filter-turn
filter-turn:
	FLB_BUILD=$(abspath $(BUILD))/tb/filter_turn $(SIM_FILTER_TURN)

# The event log's resets with each of its crossings held late
.PHONY: log-skew
log-skew:
	FLB_BUILD=$(abspath $(BUILD))/tb/log_skew $(SIM_LOG_SKEW)

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

.PHONY: bench early signoff $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))
bench:
	signoff run signoff/flb_top.toml --only lock,design,bench,mutants -j $(THREADS)

# A level that CI places is judged on its placed DEF, the others on their
# synthesized netlists.
EARLY_INPUT_flb_bank := $(BUILD)/flb_bank/gpl.def
EARLY_INPUT_flb_load := $(BUILD)/flb_load/synth.v
EARLY_INPUT_flb_top  := $(BUILD)/flb_top/synth.v

early: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_INPUT_$$*)
	signoff run signoff/$*.toml --early $<

# Every level is built to GDS first, then judged whole, the partitions
# first because the top reads their reports. A level that fails does not
# stop the others or the project's own scripts, which come last because
# flat timing reads the sign-off runs' netlists and parasitics. Each own
# check goes on past a level that fails it, so that every level is measured.
# Stepping B follows A, its bank before its top, and its own checks
# follow A's.
SIGNOFF_LEVELS := flb_bank flb_load flb_top flb_bank_b flb_top_b
SIGNOFF_JOBS   ?= 4
# SIGNOFF_FLAGS=--record writes each level's main figures to runs/signoff.csv,
# against which later runs' record check compares.
SIGNOFF_FLAGS  ?=
OWN_CHECKS     := routed-targets scan-shift flat-timing xcheck filter-turn log-skew coverage \
                  routed-targets-b scan-shift-b flat-timing-b xcheck-b filter-turn-b log-skew-b \
                  compare-steppings

LAYOUT_TARGETS_flb_bank   := final-flb_bank views-flb_bank
LAYOUT_TARGETS_flb_load   := final-flb_load views-flb_load
LAYOUT_TARGETS_flb_top    := final-flb_top
LAYOUT_TARGETS_flb_bank_b := synth-b-flb_bank eco-b-flb_bank views-b-flb_bank
LAYOUT_TARGETS_flb_top_b  := synth-b-flb_top eco-b-flb_top

signoff:
	@rm -f $(BUILD)/signoff.summary; failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    case $$level in \
	        flb_bank) targets="$(LAYOUT_TARGETS_flb_bank)" ;; \
	        flb_load) targets="$(LAYOUT_TARGETS_flb_load)" ;; \
	        flb_top) targets="$(LAYOUT_TARGETS_flb_top)" ;; \
	        flb_bank_b) targets="$(LAYOUT_TARGETS_flb_bank_b)" ;; \
	        flb_top_b) targets="$(LAYOUT_TARGETS_flb_top_b)" ;; \
	    esac; \
	    if $(MAKE) --no-print-directory $$targets; then \
	        echo "layout $$level: pass" >> $(BUILD)/signoff.summary; \
	    else \
	        echo "layout $$level: FAIL" >> $(BUILD)/signoff.summary; failed=1; \
	    fi; \
	    if signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); then status=pass; else status=FAIL; failed=1; fi; \
	    echo "signoff $$level: $$status" >> $(BUILD)/signoff.summary; \
	done; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) -k --no-print-directory $$check; then status=pass; else status=FAIL; failed=1; fi; \
	    echo "$$check: $$status" >> $(BUILD)/signoff.summary; \
	done; \
	cat $(BUILD)/signoff.summary; \
	exit $$failed

$(addprefix signoff-,$(LEVELS)): signoff-%: final-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

include eco/stepping_b.mk

# --------------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------------

# One folder a stepping under build/handoff, for chip integration. The
# routed files of every level must exist already, and a missing one stops
# the hand-off before anything is copied. Views are brought up to date
# here, the top's own included, and every corner's SPEF is the one
# extraction, since ASAP7 has a single set of RC rules.
HANDOFF       := $(BUILD)/handoff
HANDOFF_MODES := func shift
STEPPINGS     := A B

handoff_routed = $(foreach ext,gds v odb spef,$(BUILD)/$1/final/$1.$(ext)) $(BUILD)/$1/final/scan_chains.txt
handoff_level  = gds/$1.gds=$(BUILD)/$2/final/$2.gds netlist/$1.v=$(BUILD)/$2/final/$2.v \
                 scan/$1_chains.txt=$(BUILD)/$2/final/scan_chains.txt lef/$1.lef=$(BUILD)/$2/views/$1.lef \
                 $(foreach mode,$(HANDOFF_MODES),sdc/$1.$(mode).sdc=$(call level_sdc,$2,$(mode))) \
                 $(foreach corner,$(VIEW_CORNERS),lib/$1_$(corner).lib=$(BUILD)/$2/views/$1_$(corner).lib \
                     spef/$1_$(corner).spef=$(BUILD)/$2/final/$2.spef)
handoff_files  = $(foreach level,$(LEVELS),$(call handoff_level,$(level),$(call stepped,$(level),$1)))
stepping_dirs  = $(foreach level,$(LEVELS),$(call stepped,$(level),$1))

# One clock-to-output arc of each level, read back from the hand-off
HANDOFF_ARC_flb_top  := dec_valid
HANDOFF_ARC_flb_bank := rs_hit
HANDOFF_ARC_flb_load := pick_done

# Stepping B is handed off once its ECO rules stand in the Makefile, as
# the targets eco-b-flb_bank and eco-b-flb_top. They leave the files of
# A's final stage under build/LEVEL_b/final, named LEVEL_b.
B_RULES := $(addprefix eco-b-,$(CHANGED_IN_B))

.PHONY: handoff $(addprefix handoff-,$(STEPPINGS))
handoff:
	@$(MAKE) --no-print-directory handoff-A
	@database=$$($(MAKE) --no-print-directory -p FORCE 2>/dev/null); missing=; \
	for rule in $(B_RULES); do \
	    [ "$$(printf '%s\n' "$$database" | grep -c "^$$rule:")" -gt 0 ] || missing="$$missing $$rule"; \
	done; \
	if [ -z "$$missing" ]; then \
	    $(MAKE) --no-print-directory handoff-B; \
	else \
	    echo "handoff: stepping B skipped, the Makefile has no rule for$$missing"; \
	fi

$(addprefix handoff-,$(STEPPINGS)): handoff-%: FORCE
	@missing=0; \
	for file in $(foreach level,$(call stepping_dirs,$*),$(call handoff_routed,$(level))); do \
	    [ -s $$file ] || { echo "handoff $*: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff $*: FAIL, routed levels incomplete"; exit 1; }
	$(MAKE) --no-print-directory $(addprefix views-,$(call stepping_dirs,$*))
	@missing=0; \
	for pair in $(call handoff_files,$*); do \
	    [ -s $${pair#*=} ] || { echo "handoff $*: missing $${pair#*=}"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff $*: FAIL, views or constraints incomplete"; exit 1; }
	rm -rf $(HANDOFF)/$*
	@for pair in $(call handoff_files,$*); do \
	    mkdir -p $(HANDOFF)/$*/$$(dirname $${pair%%=*}) && cp $${pair#*=} $(HANDOFF)/$*/$${pair%%=*} || exit 1; \
	done
	python3 scripts/pin_map.py --lef $(HANDOFF)/$*/lef/flb_top.lef --out $(HANDOFF)/$*/flb_top_pins.txt
	@rm -rf $(HANDOFF)/$*.check; mkdir -p $(HANDOFF)/$*.check; failed=0; \
	$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS), \
	FLB_LEVEL=$(level) FLB_OUTPUT=$(HANDOFF_ARC_$(level)) FLB_WORK=$(HANDOFF)/$*.check \
	    FLB_LEF=$(HANDOFF)/$*/lef/$(level).lef FLB_LIB=$(HANDOFF)/$*/lib/$(level)_$(corner).lib \
	    openroad -no_splash -exit scripts/check_view.tcl > $(HANDOFF)/$*.check/$(level)_$(corner).log 2>&1 || failed=1; \
	grep -hE '^(FAIL: |$(level)_$(corner) )' $(HANDOFF)/$*.check/$(level)_$(corner).log \
	    || { echo "FAIL: $(level) at $(corner) printed no result"; failed=1; }; )) \
	if [ $$failed -ne 0 ]; then rm -rf $(HANDOFF)/$*; echo "handoff $*: FAIL, a view did not read back"; exit 1; fi
	@grep -h '^flb_' $(HANDOFF)/$*.check/*.log > $(HANDOFF)/$*/views_check.txt
	python3 scripts/handoff_manifest.py $(HANDOFF)/$* --stepping $*

# --------------------------------------------------------------------
# Models and CI
# --------------------------------------------------------------------

-include formal/model.mk
include tb/coverage.mk

# Every step runs, and a failed one does not stop the rest. A step that
# hangs is stopped, so the whole stays within three hours. The benches get
# the longest time, because their simulator builds alone take minutes.
# Stepping B's bench is a step of its own: B's sweep reads the pin bit,
# which nothing in A reads, and B rebinds only on a link down.
CI_STEPS := bench bench-b filter-turn log-skew coverage \
            synth-flb_load synth-flb_bank synth-flb_top \
            gpl-flb_bank check-gpl-flb_bank equiv-flb_bank \
            early-flb_bank early-flb_load early-flb_top \
            targets

.PHONY: ci versions help
ci:
	@rm -f $(BUILD)/ci.summary; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    case $$step in bench) limit=2700 ;; bench-b) limit=1800 ;; *) limit=720 ;; esac; \
	    if timeout $$limit $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "== $$step: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "== $$step: FAIL"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci.summary; \
	[ $$failed -eq 0 ]

versions:
	@$(TOOL_VERSIONS)

help:
	@echo "make synth | floorplan | place          every level (or synth-LEVEL and so on)"
	@echo "make check-gpl-LEVEL | equiv-LEVEL      gates after global placement"
	@echo "make timing-LEVEL | picture-LEVEL       slack and a picture after placement"
	@echo "make cts | route | final                clock tree, routing, fill and GDS (or cts-LEVEL and so on)"
	@echo "make views | views-LEVEL                LEF and Liberty from the routed partitions (or any level)"
	@echo "make handoff | handoff-A | handoff-B    views for chip integration in build/handoff"
	@echo "make routed-targets | scan-shift | flat-timing | xcheck | coverage   the project's own checks"
	@echo "make filter-turn | filter-turn-b        the bench's run past the filter's first turn"
	@echo "make log-skew | log-skew-b              the event log's resets with each crossing held late"
	@echo "make targets TARGET_LEVEL=.. TARGET_DEF=..   floorplan, scan and spare targets"
	@echo "make bench | early | signoff | model | ci"
	@echo "levels: $(LEVELS)"
