# ----------------------------------------------------------------
# Makefile
# Bad inputs that every layout check must reject
# ----------------------------------------------------------------

HERE   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
EXPECT := $(HERE)/expect_fail.sh

CASES = wide-channel lookup-south mixed-clocks one-spare-group missing-def missing-settings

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
