DESIGN = dawsonite_eva

include tools/tools.mk

# GRADE=1200 builds the 1,200 MHz grade: release 1.2's RTL, the patched copy that make
# grade-sources writes, laid out for uclk at 833.333 ps in a build folder of its own. Without it
# the stages build release 1.1's layout of the 1,066 MHz grade.
# COMPACT=1 builds the compact derivative instead: release 1.2's RTL at 1,066 MHz in a smaller
# outline (compact/compact.mk).
GRADE ?= 1066
COMPACT ?= 0
ifeq ($(COMPACT)$(GRADE),11066)
BUILD = build/$(DESIGN)_compact
COMPACT_SOURCES = $(BUILD)/src
RTL = $(addprefix $(COMPACT_SOURCES)/,$(sort $(wildcard rtl/*.v)))
include compact/settings.mk
else ifneq ($(COMPACT),0)
$(error COMPACT is 0 or 1, and 1 only at GRADE 1066)
else ifeq ($(GRADE),1066)
BUILD = build/$(DESIGN)
RTL = $(sort $(wildcard rtl/*.v))
else ifeq ($(GRADE),1200)
BUILD = build/$(DESIGN)_1200
GRADE_SOURCES = $(BUILD)/src
RTL = $(addprefix $(GRADE_SOURCES)/,$(sort $(wildcard rtl/*.v)))
export UCLK_GRADE = 1200
# Every signal pin stands where release 1.2's abstract has it.
export PIN_ABSTRACT = views/$(DESIGN).lef
else
$(error GRADE is 1066 or 1200)
endif
LAYOUT_NAME = $(DESIGN)$(if $(filter 1200,$(GRADE)),_1200)$(if $(filter 1,$(COMPACT)),_compact)
export LIMITS = signoff/$(LAYOUT_NAME).limits.toml
export FEEDS = signoff/$(if $(filter 1,$(COMPACT)),$(DESIGN)_compact,$(DESIGN)).feeds.toml
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs

SDC_FILES = constraints/func.sdc constraints/flow.sdc constraints/shift.sdc constraints/flow_shift.sdc
FLOW_SDC = constraints/flow.sdc
KIT_SCRIPTS = flow/kit.tcl
FLOW_PROCS = flow/clock_report.tcl flow/modes.tcl flow/scan_stitch.tcl flow/spares.tcl

export FLOW_HOME
export RESULTS = $(BUILD)
export REPORTS
export SDC = $(FLOW_SDC)
export SHIFT_SDC = constraints/flow_shift.sdc

.PHONY: all ci ci-flow eco handoff check-floorplan-selftest power-feeds check-feeds check-feeds-selftest ir-estimate picture-routed signoff-sources signoff-early synth floorplan place cts route finish gds views signoff picture check-floorplan equivalence build-folder tool-versions clean

all: ci-flow

# Landing checks: the sign-off checks that need only the sources, the flow through placement,
# equivalence, the floorplan and feed checks, the early sign-off on the placed layout, the
# proofs and the four-state bench with their self-tests, for release 1.1's sources, the patched
# copy of release 1.2, the 1,200 MHz grade and the compact derivative. They run in seven lanes
# side by side, each lane one make after another on two threads, so that the lanes keep within
# the machine's 15 cores, and every lane's log is printed once all have ended. Placement gives
# the same DEF on two threads as on eight, which the placement hashes hold.
CI_LANES = release-sources eco-sources grade-sources release-flow grade-flow compact-flow proofs
CI_LOGS = build/ci
CI_THREADS = 2
CI_SIGNOFF_JOBS = $(CI_THREADS)
.PHONY: $(addprefix ci-,$(CI_LANES))
ci-release-sources: signoff-sources
ci-eco-sources: eco-signoff-sources
ci-grade-sources: grade-signoff-sources
ci-release-flow: ci-flow check-base-place check-base-place-selftest signoff-early eco-cones-selftest
ci-grade-flow: grade-place check-grade-place check-grade-place-selftest grade-check-floorplan \
	grade-check-floorplan-selftest grade-ir-estimate grade-equivalence grade-signoff-early
ci-compact-flow: compact-place check-compact-place check-compact-place-selftest compact-check-floorplan \
	compact-check-floorplan-selftest check-abstract-order check-abstract-order-selftest compact-check-feeds \
	compact-check-feeds-selftest compact-ir-estimate compact-equivalence compact-signoff-early compact-signoff-lock \
	compact-design-check compact-design-check-selftest
ci-proofs: proofs proofs-selftest bench-selftest bench-four-state bench-four-state-selftest eco-proofs \
	eco-proofs-selftest eco-bench-selftest eco-bench-four-state eco-bench-four-state-selftest eco-mutant-tests \
	eco-mutant-proofs eco-mutant-proofs-selftest check-grade-abstract check-grade-abstract-selftest \
	grade-bench-four-state grade-bench-four-state-selftest

ci: build-folder
	$(MAKE) --no-print-directory eco-sources grade-sources compact-sources
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); start=$$(date +%s); pids=""; \
	for lane in $(CI_LANES); do \
		( lane_start=$$(date +%s); \
		  $(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) THREADS=$(CI_THREADS) SIM_THREADS=$(CI_THREADS) \
			ci-$$lane > $(CI_LOGS)/$$lane.log 2>&1; \
		  status=$$?; echo "lane $$lane: exit $$status after $$(( $$(date +%s) - lane_start )) s" >> $(CI_LOGS)/$$lane.log; \
		  exit $$status ) & pids="$$pids $$!"; \
	done; \
	failed=""; index=1; \
	for pid in $$pids; do \
		lane=$$(echo $(CI_LANES) | cut -d' ' -f$$index); index=$$((index + 1)); \
		wait $$pid || failed="$$failed $$lane"; \
	done; \
	for lane in $(CI_LANES); do echo "=== lane $$lane"; cat $(CI_LOGS)/$$lane.log; done; \
	for lane in $(CI_LANES); do tail -1 $(CI_LOGS)/$$lane.log; done; \
	echo "landing checks: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "landing checks failed in:$$failed"; exit 1; fi

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

signoff-sources: build-folder
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/sources

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/3_place.def --out build/signoff/early

ci-flow: place check-floorplan check-floorplan-selftest check-feeds check-feeds-selftest ir-estimate equivalence

# A stage runs again only when the content of its inputs, its command or a layout setting of
# the environment has changed.
# $(call stage,NAME,INPUTS,OUTPUTS,COMMANDS)
LAYOUT_SETTINGS = FLOORPLAN_CORE FLOORPLAN_UTILIZATION PAD_ORIGIN PLACE_DENSITY SPARE_PITCH SPARE_EDGE_CLEARANCE \
	PIN_ORDER
define stage
	@hash=$$({ sha256sum $(2); echo '$(subst ',,$(4))'; printenv $(LAYOUT_SETTINGS); } | sha256sum | cut -c1-64); \
	stamp=$(BUILD)/.$(1).sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && ls $(3) > /dev/null 2>&1; then \
		echo "$(1): inputs unchanged, kept"; \
	else \
		rm -f $$stamp; \
		echo "$(1): running"; \
		start=$$(date +%s); \
		( $(4) ) || { echo "$(1): failed, see $(LOGS)"; exit 1; }; \
		echo $$hash > $$stamp; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# build/ is normally a link to a cache; a plain folder serves where it is missing.
build-folder:
	@if [ -L build ] && [ ! -d build ]; then mkdir -p "$$(readlink build)"; fi
	@if [ ! -e build ]; then mkdir build; fi
	@mkdir -p $(BUILD) $(REPORTS) $(LOGS)

synth: build-folder
	$(call stage,synth,$(RTL) tools/synth.tcl $(SDC_FILES),$(BUILD)/1_synth.v,\
		$(call SYNTHESIZE,$(BUILD),$(FLOW_SDC),$(RTL)) > $(LOGS)/1_synth.log 2>&1)
	@grep -h "^cells\|^registers\|^area" $(BUILD)/1_synth_results.rpt | tr '\n' ' '; echo

floorplan: synth
	$(call stage,floorplan,$(BUILD)/1_synth.v $(KIT_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl $(SDC_FILES) $(PIN_ABSTRACT) $(PIN_ORDER),\
		$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def,\
		NETLIST=$(BUILD)/1_synth.v $(call LAYOUT,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log) && \
		$(call LAYOUT,flow/scan_swap.tcl,$(LOGS)/2_2_scan_swap.log) && \
		$(call LAYOUT,flow/pins.tcl,$(LOGS)/2_3_pins.log) && \
		$(call LAYOUT,flow/pdn.tcl,$(LOGS)/2_4_pdn.log))

place: floorplan
	$(call stage,place,$(BUILD)/2_floorplan.odb $(KIT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/ties.tcl flow/spares.tcl $(SDC_FILES),\
		$(BUILD)/3_place.odb $(BUILD)/3_place.def,\
		$(call LAYOUT,flow/place.tcl,$(LOGS)/3_place.log))
	@cat $(REPORTS)/3_place_clocks.rpt

cts: place
	$(call stage,cts,$(BUILD)/3_place.odb $(KIT_SCRIPTS) flow/cts.tcl $(FLOW_PROCS) $(SDC_FILES),\
		$(BUILD)/4_cts.odb,\
		$(call LAYOUT,flow/cts.tcl,$(LOGS)/4_cts.log))
	@cat $(REPORTS)/4_cts_clocks.rpt

route: cts
	$(call stage,route,$(BUILD)/4_cts.odb $(KIT_SCRIPTS) flow/route.tcl $(FLOW_PROCS) $(SDC_FILES),\
		$(BUILD)/5_route.odb,\
		$(call LAYOUT,flow/route.tcl,$(LOGS)/5_route.log))

# Repair on the routed database, timed on extracted parasitics in both modes at SS and FF.
# A layout that meets every margin passes through unchanged, and the report says so.
eco: route
	$(call stage,eco,$(BUILD)/5_route.odb $(KIT_SCRIPTS) flow/eco.tcl flow/eco_procs.tcl $(FLOW_PROCS) $(SDC_FILES),\
		$(BUILD)/5_eco.odb,\
		HOLD_REPAIR_OPTIONS='$(HOLD_REPAIR_OPTIONS)' $(call LAYOUT,flow/eco.tcl,$(LOGS)/5_3_eco.log))
	@grep -h "^no changes\|^cells\|^router markers" $(REPORTS)/5_3_eco.rpt

finish: eco
	$(call stage,finish,$(BUILD)/5_eco.odb $(KIT_SCRIPTS) flow/finish.tcl $(FLOW_PROCS) $(SDC_FILES),\
		$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef,\
		$(call LAYOUT,flow/finish.tcl,$(LOGS)/6_1_finish.log))
	@cat $(REPORTS)/6_final_clocks.rpt

# The GDS holds the cells' own layouts. The register files have none, so their cells stay empty
# and the sign-off treats them as black boxes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)
CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds)

gds: finish
	$(call stage,gds,$(BUILD)/6_final.def flow/gds.py,$(BUILD)/6_final.gds,\
		$(call GDS_MERGE,flow/gds.py) --def $(BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
			--lef $(CELL_LEFS) --gds $(CELL_GDS) --empty 'fakeregfile_*' --out $(BUILD)/6_final.gds \
			> $(LOGS)/6_2_gds.log 2>&1)
	@tail -1 $(LOGS)/6_2_gds.log

# Hand-off views: the abstract and the netlist, the spare-cell list, a timing model for each mode
# and corner, each written in a session of its own, the parasitics and the constraints.
VIEWS = $(BUILD)/views
MODES = func shift
CORNERS = slow fast
# The hand-off constraints state each grade's clock in plain figures.
HANDOFF_SDC_func = constraints/handoff_func$(if $(filter 1200,$(GRADE)),_1200).sdc
HANDOFF_SDC_shift = constraints/handoff_shift.sdc
views: gds
	$(call stage,views,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(KIT_SCRIPTS) flow/abstract.tcl flow/views.tcl \
		flow/spare_list.tcl $(FLOW_PROCS) $(foreach mode,$(MODES),$(HANDOFF_SDC_$(mode))),\
		$(VIEWS)/dawsonite_eva.lef $(VIEWS)/dawsonite_eva_spares.tsv $(foreach mode,$(MODES),$(VIEWS)/dawsonite_eva_$(mode).sdc \
			$(foreach corner,$(CORNERS),$(VIEWS)/dawsonite_eva_$(mode)_$(corner).lib)),\
		$(call LAYOUT,flow/abstract.tcl,$(LOGS)/6_3_abstract.log) && \
		$(call LAYOUT,flow/spare_list.tcl,$(LOGS)/6_3_spare_list.log) && \
		$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
			MODE=$(mode) CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_SDC_$(mode)) \
				$(call LAYOUT,flow/views.tcl,$(LOGS)/6_3_views_$(mode)_$(corner).log) && )) \
		$(foreach corner,$(CORNERS),cp $(BUILD)/6_final.spef $(VIEWS)/dawsonite_eva_$(corner).spef && ) \
		cp $(BUILD)/6_final.gds $(VIEWS)/dawsonite_eva.gds)
	@ls $(VIEWS)

# The views that are committed: the abstract, the spare-cell list, the timing models and the
# hand-off constraints.
HANDOFF_VIEWS = dawsonite_eva.lef dawsonite_eva_spares.tsv $(foreach mode,$(MODES),dawsonite_eva_$(mode).sdc \
	$(foreach corner,$(CORNERS),dawsonite_eva_$(mode)_$(corner).lib))
HANDOFF_FOLDER = views
handoff: views
	mkdir -p $(HANDOFF_FOLDER) && cp $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(HANDOFF_FOLDER)/

# Sign-off rebuilds every stage from the sources, release 1.1's layout and the metal-only change
# of release 1.2 on it, runs the sign-off command on the patched layout in both modes and at both
# corners, and then the project's own checks on it. The 1,200 MHz grade and the compact derivative
# follow, each from a build of its own. Their failures count too.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
-include checks/checks.mk
include tb/proofs/proofs.mk
include eco/eco.mk
include grade/grade.mk
include compact/compact.mk
signoff: build-folder
	$(MAKE) clean
	$(MAKE) eco-views eco-synth eco-equivalence
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN)_eco || status=1; \
	if [ -f checks/checks.mk ]; then $(MAKE) own-checks $(ECO_CHECK_INPUTS) || status=1; fi; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) compact-signoff || status=1; \
	exit $$status

# Supply feeds of the sign-off configuration, from the floorplan's M9 straps and the pad rule.
PAD_ORIGIN_OPTION = $(if $(PAD_ORIGIN),--pad-origin $(word 1,$(PAD_ORIGIN))$(comma)$(word 2,$(PAD_ORIGIN)))
power-feeds: floorplan
	python3 flow/power_feeds.py $(BUILD)/2_floorplan.def $(PAD_ORIGIN_OPTION) --out $(FEEDS)

check-feeds: floorplan
	python3 flow/power_feeds.py $(BUILD)/2_floorplan.def $(PAD_ORIGIN_OPTION) --check $(FEEDS)

# The feeds check must fail on the feeds of another die.
FEEDS_SELFTEST_CASE ?= tests/cases/power/feeds_old_die.toml
check-feeds-selftest: floorplan
	@if python3 flow/power_feeds.py $(BUILD)/2_floorplan.def $(PAD_ORIGIN_OPTION) --check $(FEEDS_SELFTEST_CASE) \
		> $(REPORTS)/check_feeds_selftest.rpt; then \
		echo "check-feeds passed the feeds of another die"; exit 1; \
	fi
	@grep -q "^feeds: FAIL" $(REPORTS)/check_feeds_selftest.rpt
	@echo "check-feeds: fails on a bad input, as it must"

# Early static IR drop at the slow corner on the placed cells, fed at the sign-off feeds.
ir-estimate: place
	$(call stage,ir_estimate,$(BUILD)/3_place.odb $(KIT_SCRIPTS) flow/ir_estimate.tcl $(FLOW_SDC) \
		$(FEEDS) $(LIMITS),\
		$(REPORTS)/2_5_ir_estimate.rpt,\
		$(call LAYOUT,flow/ir_estimate.tcl,$(LOGS)/2_5_ir_estimate.log))
	@cat $(REPORTS)/2_5_ir_estimate.rpt

FLOORPLAN_TARGET_PCT ?= 54.0
check-floorplan: place
	python3 flow/check_floorplan.py --limits $(LIMITS) --utilization $(FLOORPLAN_TARGET_PCT) \
		--floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def \
		--place-script flow/place.tcl --report $(REPORTS)/check_floorplan.rpt

# The floorplan check must fail on a place script that routes signals on M8, and on a spare
# gate whose output drives a net.
check-floorplan-selftest: place
	@if python3 flow/check_floorplan.py --limits $(LIMITS) --utilization $(FLOORPLAN_TARGET_PCT) \
		--floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def \
		--place-script tests/cases/place_signals_to_m8.tcl > $(REPORTS)/check_floorplan_selftest.rpt; then \
		echo "check-floorplan passed a place script with signals on M8"; exit 1; \
	fi
	@grep -q "^FAIL signal routing layers M2-M8" $(REPORTS)/check_floorplan_selftest.rpt
	@sed -f tests/cases/spares/spare_output_loaded.sed $(BUILD)/3_place.def > $(REPORTS)/check_floorplan_spare_output.def
	@if python3 flow/check_floorplan.py --limits $(LIMITS) --utilization $(FLOORPLAN_TARGET_PCT) \
		--floorplan $(BUILD)/2_floorplan.def --placed $(REPORTS)/check_floorplan_spare_output.def \
		--place-script flow/place.tcl >> $(REPORTS)/check_floorplan_selftest.rpt; then \
		echo "check-floorplan passed a spare gate whose output drives a net"; exit 1; \
	fi
	@grep -q "^FAIL every spare output open (1 loaded" $(REPORTS)/check_floorplan_selftest.rpt
	@echo "check-floorplan: fails on bad inputs, as it must"

# The placed netlist against the RTL, scan held off.
equivalence: place
	$(call stage,equivalence,$(RTL) $(BUILD)/3_place.v,$(BUILD)/equivalence/equivalence.log,\
		$(call EQUIVALENCE,$(realpath build)/$(notdir $(BUILD))/equivalence,$(BUILD)/3_place.v,$(BUILD)/1_synth_stages,$(RTL)))
	@tail -1 $(BUILD)/equivalence/equivalence.log

# Pictures of the placed cells by unit and of the routed clock trees, supply wiring hidden.
picture: place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/3_place.def PICTURE=$(BUILD)/placed.png SHOW=units \
		openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

picture-routed: finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/6_final.def PICTURE=$(BUILD)/routed.png SHOW=clocks \
		openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
