# ----------------------------------------------------------------
# Makefile
# Bad inputs that every layout check must reject
# ----------------------------------------------------------------

HERE   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
EXPECT := $(HERE)/expect_fail.sh

CASES = wide-channel thin-logic-region two-logic-regions flush-west lookup-south mixed-clocks one-spare-group missing-def missing-settings

.PHONY: all $(CASES)
all:
	@passed=0; failed=0; \
	for case in $(CASES); do \
	    if $(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST)) $$case; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

wide-channel:
	@$(EXPECT) check_floorplan.py flb_bank $(HERE)/bank_wide_channel.def pin_channel_max_um

thin-logic-region:
	@$(EXPECT) check_floorplan.py flb_bank $(HERE)/bank_thin_logic.def logic_region_min_um

two-logic-regions:
	@$(EXPECT) check_floorplan.py flb_bank $(HERE)/bank_two_regions.def logic_regions

flush-west:
	@$(EXPECT) check_floorplan.py flb_bank $(HERE)/bank_flush_west.def pin_side_to_edge_min_um

lookup-south:
	@$(EXPECT) check_floorplan.py flb_bank $(HERE)/bank_lookup_south.def 'pins lk_\*'

mixed-clocks:
	@$(EXPECT) check_scan.py flb_bank $(HERE)/bank_mixed_clocks.def chains_mixing_clocks

one-spare-group:
	@$(EXPECT) check_spares.py flb_load $(HERE)/load_one_spare_group.def farthest_point_um

missing-def:
	@$(EXPECT) check_floorplan.py flb_bank $(HERE)/no_such_file.def unreadable

# A level without settings must fail too, never pass on defaults
missing-settings:
	@$(EXPECT) check_spares.py flb_nothing $(HERE)/load_one_spare_group.def unreadable

# Scan netlist with chain 1 cut and two stages of chain 2 swapped
CASES += scan-bad
.PHONY: scan-bad
scan-bad:
	@$(HERE)/scan_bad/expect.sh

# ----------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------

# Each case runs the top's flat-timing target at the slow corner, on the
# routed netlists without parasitics where a case changes one of them.
CASES += flat-missing-partition flat-wrong-spef flat-unlinked-bank flat-cut-clock flat-typical-only

FLAT_HERE   := $(abspath $(HERE))
FLAT_ROOT   := $(abspath $(HERE)/../..)
FLAT_BUILD  := $(FLAT_ROOT)/build
FLAT_CASES  := $(FLAT_BUILD)/flat/cases
FLAT_EXPECT := $(FLAT_HERE)/flat_bad/expect_fail.sh
FLAT_MAKE   ?= $(MAKE) --no-print-directory -C $(FLAT_ROOT)
FLAT_TIMING  = $(FLAT_MAKE) flat-timing FLAT_CORNERS=slow THREADS=2 FLAT_DIR=$(FLAT_CASES)/$@
FLAT_PLACED  = FLB_NO_PARASITICS=1 FLB_MODES=func \
               FLB_NETLIST_flb_top=$(FLAT_BUILD)/flb_top/final/flb_top.v \
               FLB_NETLIST_flb_bank=$(FLAT_BUILD)/flb_bank/final/flb_bank.v \
               FLB_NETLIST_flb_load=$(FLAT_BUILD)/flb_load/final/flb_load.v

.PHONY: flat-missing-partition flat-wrong-spef flat-unlinked-bank flat-cut-clock flat-typical-only

flat-missing-partition:
	@FLB_NETLIST_flb_load=$(FLAT_HERE)/flat_bad/no_such_file.v \
	    $(FLAT_EXPECT) $@ 'missing input: netlist of flb_load' $(FLAT_TIMING)

flat-wrong-spef:
	@FLB_SPEF_flb_bank=$(FLAT_HERE)/flat_bad/load_header.spef \
	    $(FLAT_EXPECT) $@ "parasitics of flb_bank are for design 'flb_load'" $(FLAT_TIMING)

# The load's netlist in place of the bank's leaves u_bank0..3 as boxes
flat-unlinked-bank:
	@$(FLAT_PLACED) FLB_NETLIST_flb_bank=$(FLAT_BUILD)/flb_load/final/flb_load.v \
	    $(FLAT_EXPECT) $@ 'u_bank0 is not linked to the netlist of flb_bank' $(FLAT_TIMING)

# The top's own list alone leaves the banks' 24 SRAMs at the cells' 5%
flat-typical-only:
	@$(FLAT_PLACED) FLB_TYPICAL_ONLY=fakeregfile_64x64 \
	    $(FLAT_EXPECT) $@ '24 macro instances without a typical-only derate' $(FLAT_TIMING)

# link_up_q[0], the pin register of link_up[0], loses its clock
flat-cut-clock:
	@mkdir -p $(FLAT_CASES)
	@sed -f $(FLAT_HERE)/flat_bad/cut_clock.sed $(FLAT_BUILD)/flb_top/final/flb_top.v > $(FLAT_CASES)/cut_clock.v
	@$(FLAT_PLACED) FLB_NETLIST_flb_top=$(FLAT_CASES)/cut_clock.v \
	    $(FLAT_EXPECT) $@ 'unclocked register pins.*link_up_q' $(FLAT_TIMING)

# ----------------------------------------------------------------
# Routed targets
# ----------------------------------------------------------------

CASES += filled-utilization filled-slvt thin-spares wide-gap top-outline sync-before-partition \
         late-port-register no-clock-tree missing-database

SKEW_EXPECT := $(HERE)/expect_skew_fail.sh
SKEW_SDC    := $(HERE)/port_skew.sdc

.PHONY: filled-utilization filled-slvt thin-spares wide-gap top-outline sync-before-partition \
        late-port-register no-clock-tree missing-database

# Counted as cells, the fill would bring both figures within limits
filled-utilization:
	@$(EXPECT) check_floorplan.py flb_load $(HERE)/load_filled.def utilization

filled-slvt:
	@$(EXPECT) check_floorplan.py flb_load $(HERE)/load_filled.def slvt_share

thin-spares:
	@$(EXPECT) check_spares.py flb_load $(HERE)/load_thin_spares.def area_share

# One input of an unused NOR2 taken off its tie net
CASES += spare-untied
.PHONY: spare-untied
spare-untied:
	@$(EXPECT) check_spares.py flb_load $(HERE)/load_spare_untied.def untied_inputs

wide-gap:
	@$(EXPECT) check_floorplan.py flb_bank $(HERE)/bank_wide_gap.def macro_gap_max_um

# Outlines stand in for the partitions' views
top-outline:
	@FLB_BANK_VIEWS=$(HERE)/views FLB_LOAD_VIEWS=$(HERE)/views \
	    $(EXPECT) check_floorplan.py flb_top $(HERE)/top_outline.def outline_ratio

# A first stage of a synchronizer feeds a bank's scan input
sync-before-partition:
	@FLB_BANK_VIEWS=$(HERE)/views FLB_LOAD_VIEWS=$(HERE)/views \
	    $(EXPECT) check_scan.py flb_top $(HERE)/top_sync_before_bank.def sync_before_partition

late-port-register:
	@$(SKEW_EXPECT) $(HERE)/load_late_port_register.def $(SKEW_SDC) '^clk .* FAIL +u_in_q \(din\)$$'

no-clock-tree:
	@$(SKEW_EXPECT) $(HERE)/load_no_clock_tree.def $(SKEW_SDC) 'FAIL +no clock tree'

missing-database:
	@$(SKEW_EXPECT) $(HERE)/no_such_file.odb $(SKEW_SDC) '^FAIL: cannot read .*no_such_file\.odb'

# ----------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------

# $(call coverage_fails,DATA,STATUS,LINE) passes only when the coverage
# script exits with STATUS and prints LINE (a grep pattern).
CASES += coverage-truncated coverage-below-limit

COVERAGE = python3 $(HERE)/../../scripts/coverage.py --exclusions $(HERE)/coverage_bad/exclusions.txt

define coverage_fails
@output=$$($(COVERAGE) --data $1 2>&1); status=$$?; \
if [ $$status -eq $2 ] && printf '%s\n' "$$output" | grep -qE '$3'; then \
    echo "ok      coverage.py $(notdir $1): '$3' (exit $$status)"; \
else \
    echo "WRONG   coverage.py $(notdir $1): exit $$status, '$3' not seen"; \
    printf '%s\n' "$$output" | tail -20; exit 1; \
fi
endef

.PHONY: coverage-truncated coverage-below-limit

# Data cut off while written, as by a run that was stopped
coverage-truncated:
	$(call coverage_fails,$(HERE)/coverage_bad/truncated.dat,2,^FAIL: cannot read .*cut off)

# Reset arms never taken, so lines and branches both stay under 90%
coverage-below-limit:
	$(call coverage_fails,$(HERE)/coverage_bad/below_limit.dat,1,^line coverage .* FAIL$$)
	$(call coverage_fails,$(HERE)/coverage_bad/below_limit.dat,1,^branch coverage .* FAIL$$)

# ----------------------------------------------------------------
# Stepping B
# ----------------------------------------------------------------

CASES += stepping-b-stale-patch stepping-b-spare-resized stepping-b-spare-moved stepping-b-m1-changed \
         stepping-b-missing-def

STEP_EXPECT  := $(HERE)/stepping_b/expect_fail.sh
STEP_CASES   := $(FLAT_BUILD)/cases/stepping_b
STEP_COMPARE := $(PYTHON_EXE) $(FLAT_ROOT)/scripts/compare_steppings.py

.PHONY: stepping-b-stale-patch stepping-b-spare-resized stepping-b-spare-moved stepping-b-m1-changed \
        stepping-b-missing-def

# An RTL patch whose context is no longer in the sources stops the copy
stepping-b-stale-patch:
	@$(STEP_EXPECT) $@ 'stale_rtl.patch no longer applies' \
	    $(MAKE) --no-print-directory -C $(FLAT_ROOT) stepping-b-sources STEPPING_B=$(STEP_CASES)/copy \
	    STEPPING_B_RTL_PATCH=$(FLAT_HERE)/stepping_b/stale_rtl.patch STEPPING_B_TB_PATCH=$(FLAT_HERE)/stepping_b/stale_rtl.patch

stepping-b-spare-resized:
	@$(STEP_EXPECT) $@ '^FAIL: 1 instances resized' \
	    $(STEP_COMPARE) --def-a $(HERE)/stepping_b/a.def --def-b $(HERE)/stepping_b/spare_resized.def

stepping-b-spare-moved:
	@$(STEP_EXPECT) $@ '^FAIL: 1 instances moved' \
	    $(STEP_COMPARE) --def-a $(HERE)/stepping_b/a.def --def-b $(HERE)/stepping_b/spare_moved.def

# M2 moves too, which alone would pass
stepping-b-m1-changed:
	@mkdir -p $(STEP_CASES)
	@$(PYTHON_EXE) $(HERE)/stepping_b/make_gds.py $(STEP_CASES)/a.gds $(STEP_CASES)/m1_moved.gds
	@$(STEP_EXPECT) $@ '^FAIL: layer 19/0 differs' \
	    $(STEP_COMPARE) --gds-a $(STEP_CASES)/a.gds --gds-b $(STEP_CASES)/m1_moved.gds

stepping-b-missing-def:
	@$(STEP_EXPECT) $@ '^FAIL: cannot read' \
	    $(STEP_COMPARE) --def-a $(HERE)/stepping_b/a.def --def-b $(HERE)/stepping_b/no_such_file.def

# A bench patch that applies but lists neither of B's runs
CASES += stepping-b-runs-missing
.PHONY: stepping-b-runs-missing
stepping-b-runs-missing:
	@$(STEP_EXPECT) $@ "flb_top_b's bench list has no run port_disabled" \
	    $(MAKE) --no-print-directory -C $(FLAT_ROOT) stepping-b-sources STEPPING_B=$(STEP_CASES)/copy \
	    STEPPING_B_TB_PATCH=$(FLAT_HERE)/stepping_b/no_runs_tb.patch

# ----------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------

# $(call handoff_fails,COMMAND,LINE) passes only when COMMAND exits
# non-zero and prints LINE (a grep pattern).
CASES += handoff-missing-level views-no-parasitics pin-map-no-pins pin-map-off-edge manifest-empty-file \
         view-lost-pins

HANDOFF_ROOT  := $(abspath $(HERE)/../..)
HANDOFF_CASES := $(HANDOFF_ROOT)/build/handoff_cases

define handoff_fails
@output=$$($1 2>&1); status=$$?; \
if [ $$status -ne 0 ] && printf '%s\n' "$$output" | grep -qE '$2'; then \
    echo "ok      $@: '$2' (exit $$status)"; \
else \
    echo "WRONG   $@: exit $$status, '$2' not seen"; \
    printf '%s\n' "$$output" | tail -20; exit 1; \
fi
endef

.PHONY: handoff-missing-level views-no-parasitics pin-map-no-pins pin-map-off-edge manifest-empty-file \
        view-lost-pins

# An empty build folder, so every routed file of every level is missing
handoff-missing-level:
	@rm -rf $(HANDOFF_CASES)/empty && mkdir -p $(HANDOFF_CASES)/empty
	$(call handoff_fails,$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) handoff-A BUILD=$(HANDOFF_CASES)/empty,^handoff A: missing .*/flb_top/final/flb_top\.gds$$)

# A stepping-B bank whose final stage left no parasitics
views-no-parasitics:
	@rm -rf $(HANDOFF_CASES)/no_spef && mkdir -p $(HANDOFF_CASES)/no_spef/flb_bank_b/final
	@echo flb_bank > $(HANDOFF_CASES)/no_spef/flb_bank_b/final/flb_bank_b.odb
	$(call handoff_fails,$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) views-flb_bank_b BUILD=$(HANDOFF_CASES)/no_spef,^views of flb_bank_b: no parasitics)

# An outline with no pins at all
pin-map-no-pins:
	@mkdir -p $(HANDOFF_CASES)
	$(call handoff_fails,python3 $(HANDOFF_ROOT)/scripts/pin_map.py --lef $(HERE)/views/flb_load.lef --out $(HANDOFF_CASES)/no_pins.txt,^FAIL: no signal pins$$)

pin-map-off-edge:
	@mkdir -p $(HANDOFF_CASES)
	$(call handoff_fails,python3 $(HANDOFF_ROOT)/scripts/pin_map.py --lef $(HERE)/handoff_bad/pin_inside.lef --out $(HANDOFF_CASES)/inside.txt,^FAIL: pin dec_valid .* lies on no edge$$)

# A view cut off to nothing while it was copied
manifest-empty-file:
	@rm -rf $(HANDOFF_CASES)/empty_file && mkdir -p $(HANDOFF_CASES)/empty_file/lib
	@echo flb_top > $(HANDOFF_CASES)/empty_file/flb_top_pins.txt && : > $(HANDOFF_CASES)/empty_file/lib/flb_top_slow.lib
	$(call handoff_fails,python3 $(HANDOFF_ROOT)/scripts/handoff_manifest.py $(HANDOFF_CASES)/empty_file --stepping A,^FAIL: lib/flb_top_slow\.lib is empty$$)

# A timing view that kept only its clock pin
view-lost-pins:
	@mkdir -p $(HANDOFF_CASES)
	$(call handoff_fails,env FLB_LEVEL=flb_top FLB_OUTPUT=dec_valid FLB_WORK=$(HANDOFF_CASES)/lost_pins \
	    FLB_LEF=$(HERE)/handoff_bad/pin_inside.lef FLB_LIB=$(HERE)/handoff_bad/clock_only.lib \
	    openroad -no_splash -exit $(HANDOFF_ROOT)/scripts/check_view.tcl,^FAIL: 1 pins in the LEF but not in the Liberty view)

# ----------------------------------------------------------------
# Stepping-B spare pairing
# ----------------------------------------------------------------

# The ECO's pairing must equal the best of every assignment on random
# tables, and the cheapest-first pairing that it replaced must fail
# the same test.
CASES += stepping-b-pairing
.PHONY: stepping-b-pairing
stepping-b-pairing:
	@tclsh $(HERE)/pairing/pairing_test.tcl > /tmp/pairing_test.$$$$.txt; status=$$?; \
	    tail -2 /tmp/pairing_test.$$$$.txt; rm -f /tmp/pairing_test.$$$$.txt; exit $$status
	@if tclsh $(HERE)/pairing/pairing_test.tcl bad > /dev/null; then \
	    echo "stepping-b-pairing: the cheapest-first pairing passed the test"; exit 1; \
	else echo "stepping-b-pairing: the cheapest-first pairing failed the test, as it must"; fi

# ----------------------------------------------------------------
# Message model
# ----------------------------------------------------------------

# $(call model_fails,NAME,SED,COUNT,MESSAGE) builds a copy of the message
# model changed by SED, which must change COUNT lines, and passes only when
# its verifier stops with MESSAGE.
CASES += model-copy-rule model-stale-reply
.PHONY: model-copy-rule model-stale-reply

MODEL_CASES := $(FLAT_BUILD)/model/cases

define model_fails
@mkdir -p $(MODEL_CASES)
@sed $2 $(FLAT_ROOT)/formal/flb_table_msgs.m > $(MODEL_CASES)/$1.m
@changed=$$(diff $(FLAT_ROOT)/formal/flb_table_msgs.m $(MODEL_CASES)/$1.m | grep -c '^<'); \
if [ "$$changed" -ne $3 ]; then \
    echo "WRONG   $@: $$changed of $3 lines changed in the copy of the model"; exit 1; fi
@rumur --threads 3 --output $(MODEL_CASES)/$1.c $(MODEL_CASES)/$1.m > $(MODEL_CASES)/$1.rumur.log 2>&1 && \
    cc -O2 -mcx16 -o $(MODEL_CASES)/$1 $(MODEL_CASES)/$1.c -lpthread || \
    { echo "WRONG   $@: the model did not build"; tail -20 $(MODEL_CASES)/$1.rumur.log; exit 1; }
@timeout 1800 $(MODEL_CASES)/$1 > $(MODEL_CASES)/$1.log 2>&1; status=$$?; \
if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '$4' $(MODEL_CASES)/$1.log; then \
    echo "ok      $@: '$4' (exit $$status, $$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_CASES)/$1.log | sed 's/^[[:space:]]*//'))"; \
else \
    echo "WRONG   $@: exit $$status, '$4' not seen (log $(MODEL_CASES)/$1.log)"; \
    tail -20 $(MODEL_CASES)/$1.log; exit 1; \
fi
endef

# The COPY rule as first written, at the sizes of case 1 of the model's
# record (four flows, three tracker entries, sweep and port failure off).
# The model's own sizes leave too few entries for case 1, so they cannot
# show it. The verifier must stop on P3, which took 6 to 10 minutes on
# three threads.
MODEL_CASE1 := -e 's/^\(  FLOWS *:\) 3;/\1 4;/' -e 's/^\(  TRK *:\) 2;/\1 3;/' \
               -e 's/^\(  COPY_ROW_RESERVE *:\) 1;/\1 0;/' \
               -e 's/^\(  AGING *:\) 1;/\1 0;/' -e 's/^\(  PORT_DOWN *:\) 1;/\1 0;/'

model-copy-rule:
	$(call model_fails,copy_rule,$(MODEL_CASE1),5,COPY took a slot reserved by another entry)

# A reply left in its queue after the top took it names a freed entry,
# which breaks the premise of the symmetry reduction
model-stale-reply:
	$(call model_fails,stale_reply,-e '/^    pop_rp(b);$$/d',1,free tracker entry named nowhere)

# ----------------------------------------------------------------
# Filter turn
# ----------------------------------------------------------------

# The bench's run past the filter's first turn, on a copy of the filter
# that clears both arrays at every turn and on one that clears neither.
# Each case builds the bench and simulates about 1.7 million cycles, which
# takes about two minutes.
CASES += filter-turn-both filter-turn-uncleared
.PHONY: filter-turn-both filter-turn-uncleared

TURN_ROOT := $(abspath $(HERE)/../..)
TURN_RUN   = FLB_BUILD=$(TURN_ROOT)/build/tb/cases/$@ $(TURN_ROOT)/tools/sim_filter_turn.sh

# $(call turn_fails,CASE_DIR,LINE) passes only when the run fails and its
# first error matches LINE (a grep pattern).
define turn_fails
@output=$$($(TURN_RUN) $(abspath $(HERE))/$1 2>&1); status=$$?; \
if [ $$status -ne 0 ] && printf '%s\n' "$$output" | grep -m1 '^ERROR' | grep -qE '$2'; then \
    echo "ok      $@: '$2' (exit $$status)"; \
else \
    echo "WRONG   $@: exit $$status, '$2' not seen"; \
    printf '%s\n' "$$output" | tail -20; exit 1; \
fi
endef

# Live flows put just before the first turn are lost with it
filter-turn-both:
	$(call turn_fails,filter_turn_both,^ERROR filter_turn \(live\): .*learn_pending for a flow that the filter holds)

# Idle flows still match after the second turn since their put
filter-turn-uncleared:
	$(call turn_fails,filter_turn_uncleared,^ERROR filter_turn \(idle\): .*learned port [0-9]+. expected port [0-9]+)

# ----------------------------------------------------------------
# Event log skew
# ----------------------------------------------------------------

# The bench's event log resets with a crossing held late, on a copy of the
# event log whose core reset clears the write pointer in the edge that
# raises the clear request, and on a copy of the register bridge that
# acknowledges a discarded request before the ring has seen the reset
CASES += log-skew-reset-pointer log-skew-bridge-ack
.PHONY: log-skew-reset-pointer log-skew-bridge-ack

SKEW_RUN = FLB_BUILD=$(TURN_ROOT)/build/tb/cases/$@ $(TURN_ROOT)/tools/sim_log_skew.sh

# $(call skew_fails,CASE_DIR,LINE) passes only when the run fails and its
# first error matches LINE (a grep pattern).
define skew_fails
@output=$$($(SKEW_RUN) $(abspath $(HERE))/$1 2>&1); status=$$?; \
if [ $$status -ne 0 ] && printf '%s\n' "$$output" | grep -m1 '^ERROR' | grep -qE '$2'; then \
    echo "ok      $@: '$2' (exit $$status)"; \
else \
    echo "WRONG   $@: exit $$status, '$2' not seen"; \
    printf '%s\n' "$$output" | tail -20; exit 1; \
fi
endef

log-skew-reset-pointer:
	$(call skew_fails,log_skew_reset_pointer,^ERROR ring_log \(core reset, clear request late\): .*event log count [0-9]+)

log-skew-bridge-ack:
	$(call skew_fails,log_skew_bridge_ack,^ERROR ring_log \(core reset, open core read\): .*RESP_OK with [0-9a-f]+ .*expected RESP_NACK)
