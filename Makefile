DESIGN = dawsonite_eva

include tools/tools.mk

BUILD = build/$(DESIGN)
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs

RTL = $(sort $(wildcard rtl/*.v))
SDC_FILES = constraints/func.sdc constraints/flow.sdc
FLOW_SDC = constraints/flow.sdc
KIT_SCRIPTS = flow/kit.tcl

export FLOW_HOME
export RESULTS = $(BUILD)
export REPORTS
export SDC = $(FLOW_SDC)

.PHONY: all ci ci-flow signoff-sources signoff-early synth floorplan place picture check-floorplan equivalence build-folder tool-versions clean

all: ci-flow

# Landing checks: the sign-off checks that need only the sources, the flow through placement,
# equivalence, the floorplan check and the early sign-off on the placed layout.
ci: signoff-sources ci-flow signoff-early

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

signoff-sources: build-folder
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/sources

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/3_place.def --out build/signoff/early

ci-flow: place check-floorplan equivalence

# A stage runs again only when the content of its inputs, or its command, has changed.
# $(call stage,NAME,INPUTS,OUTPUTS,COMMANDS)
define stage
	@hash=$$({ sha256sum $(2); echo '$(subst ',,$(4))'; } | sha256sum | cut -c1-64); \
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
	$(call stage,floorplan,$(BUILD)/1_synth.v $(KIT_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl $(SDC_FILES),\
		$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def,\
		NETLIST=$(BUILD)/1_synth.v $(call LAYOUT,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log) && \
		$(call LAYOUT,flow/scan_swap.tcl,$(LOGS)/2_2_scan_swap.log) && \
		$(call LAYOUT,flow/pins.tcl,$(LOGS)/2_3_pins.log) && \
		$(call LAYOUT,flow/pdn.tcl,$(LOGS)/2_4_pdn.log))

place: floorplan
	$(call stage,place,$(BUILD)/2_floorplan.odb $(KIT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES),\
		$(BUILD)/3_place.odb $(BUILD)/3_place.def,\
		$(call LAYOUT,flow/place.tcl,$(LOGS)/3_place.log))
	@cat $(REPORTS)/3_place_clocks.rpt

check-floorplan: place
	python3 flow/check_floorplan.py --limits signoff/$(DESIGN).limits.toml \
		--floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def \
		--place-script flow/place.tcl --report $(REPORTS)/check_floorplan.rpt

# The placed netlist against the RTL, scan held off.
equivalence: place
	$(call stage,equivalence,$(RTL) $(BUILD)/3_place.v,$(BUILD)/equivalence/equivalence.log,\
		$(call EQUIVALENCE,$(realpath build)/$(DESIGN)/equivalence,$(BUILD)/3_place.v,$(BUILD)/1_synth_stages,$(RTL)))
	@tail -1 $(BUILD)/equivalence/equivalence.log

# A small picture of the placed floorplan, supply straps hidden.
picture: place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/3_place.def PICTURE=$(BUILD)/placed.png \
		openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
