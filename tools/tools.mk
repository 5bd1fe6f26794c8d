THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis: $(call SYNTHESIZE,OUT_DIR,SDC,RTL_FILES)
SYNTHESIZE = $(GATESYN) tools/synth.tcl $(1) $(THREADS) $(2) $(3)

# One stage script of the router: $(call LAYOUT,SCRIPT,LOG)
# Scripts that need the router's own commands source ROUTER_HOOKS.
ROUTER_HOOKS = tools/router_hooks.tcl
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Versions for the record
TOOL_VERSIONS = { $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version; } 2>&1

# Equivalence of a netlist with the RTL: $(call EQUIVALENCE,FOLDER,NETLIST,STAGES,RTL_FILES)
# The checker wants a real folder with its inputs one level below. Scan outputs come off both
# sides, and scan is held off.
SLOW_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
	asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz fakeregfile_64x64.lib fakeregfile_128x64.lib)
EQUIVALENCE = rm -rf $(1) && mkdir -p $(1)/in && \
	$(GATESYN) ref --top dawsonite_eva $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		-o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 && \
	cp -r $(3) $(1)/in/stages && \
	sed -e '0,/^ *scan_out,$$/{/^ *scan_out,$$/d}' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' $(2) > $(1)/in/netlist.v && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dawsonite_eva'"; \
	  echo "verilog_design2_top: 'dawsonite_eva'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['uclk', 'evclk', 'rclk', 'scan_clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; } > $(1)/job.yaml && \
	cd $(1) && $(EQCHECK) --config job.yaml > equivalence.log 2>&1
comma = ,

# An equivalence that ended with a difference, not without an answer: $(call EQUIVALENCE_DIFFERS,FOLDER)
EQUIVALENCE_DIFFERS = grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/equivalence.log

# GDS merge of a routed DEF with the cells' layouts: $(call GDS_MERGE,SCRIPT) followed by its options
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE) $(1)

# Four-state simulation of a testbench: $(call SIMULATE,TOP,SOURCES AND PLUSARGS)
SIM_THREADS ?= 4
SIMULATE = $(POPPY) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(2)

# Hold repair in the ECO stage keeps to the failing ends. Without this option the router also
# pads ends that meet the margin narrowly.
HOLD_REPAIR_OPTIONS = -hold_missed_only
