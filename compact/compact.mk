# COMPACT DERIVATIVE
# The stages above build the derivative when make is given COMPACT=1. The targets here call them so.
COMPACT_MAKE = $(MAKE) --no-print-directory COMPACT=1
COMPACT_BUILD = build/$(DESIGN)_compact
COMPACT_SIGNOFF_CONFIG = signoff/$(DESIGN)_compact.toml
COMPACT_RTL = $(addprefix $(COMPACT_BUILD)/src/,$(sort $(wildcard rtl/*.v)))

ifeq ($(COMPACT),1)
synth: compact-sources
endif

.PHONY: compact-sources compact-signoff-lock compact-signoff-early

# The patched copy of release 1.2 (the patch set in eco/), with release 1.2's clocks and bench
# runs in its design file
compact-sources: build-folder
ifeq ($(COMPACT),1)
	$(call patched_copy,$(COMPACT_SOURCES),$(BUILD)/design.json)
else
	@$(COMPACT_MAKE) compact-sources
endif

# Stages of the derivative's flow: make compact-place, compact-route and so on
COMPACT_STAGES = synth floorplan place cts route eco finish gds views equivalence check-floorplan \
	check-floorplan-selftest ir-estimate picture picture-routed power-feeds check-feeds check-feeds-selftest
$(foreach stage,$(COMPACT_STAGES),$(eval .PHONY: compact-$(stage))$(eval compact-$(stage): ; @$$(COMPACT_MAKE) $(stage)))

# The design file equals release 1.2's copy but for its paths, so the landing checks run only the
# lock check on it; the bench, coverage and mutants run on release 1.2's copy.
compact-signoff-lock: compact-sources
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock --out build/signoff/compact_lock

compact-signoff-early: compact-place
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(COMPACT_BUILD)/3_place.def \
		--out build/signoff/compact_early
