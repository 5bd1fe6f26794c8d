# INPUTS
CHECKS_OUT ?= build/checks
CHECK_BUILD ?= build/dawsonite_eva
CHECK_DEF ?= $(CHECK_BUILD)/6_final.def
CHECK_FLOORPLAN_DEF ?= $(CHECK_BUILD)/2_floorplan.def
CHECK_NETLIST ?= $(CHECK_BUILD)/6_final.v
CHECK_CHAINS ?= $(CHECK_BUILD)/reports/4_cts_scan_chains.tsv
CHECK_HOLD_CELLS ?= $(addprefix $(CHECK_BUILD)/reports/,4_cts_hold_cells.tsv 5_1_hold_cells.tsv 5_3_eco_hold_cells.tsv)
CHECK_RTL ?= $(sort $(wildcard rtl/*.v))
CHECK_TESTS ?= tb
CHECK_CORNERS ?= SS FF
CHECK_MODES ?= func:constraints/func.sdc shift:constraints/shift.sdc
CHECK_TIMEOUT ?= 1800

# Each check writes CHECKS_OUT/NAME.rpt and fails on a miss, a missing input or a run that does
# not end cleanly. A miss stands in signoff/pending under NAME alone.
OWN_CHECKS = utilization clock-tree irq-skew timebase-skew slvt-share hold-buffers clock-slew \
	irq-latency xprop scan-shift abstract abstract-timing

.PHONY: own-checks own-checks-selftest abstract-selftest $(addprefix check-,$(OWN_CHECKS))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	grep -h "^[a-z-]*: \(PASS\|FAIL\)" $(addprefix $(CHECKS_OUT)/,$(addsuffix .rpt,$(OWN_CHECKS))) \
		> $(CHECKS_OUT)/summary.rpt 2>/dev/null; \
	cat $(CHECKS_OUT)/summary.rpt; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# RUNNING
# Layout sessions read one layout, corner and mode each, in OpenROAD. The sessions of one check
# run side by side on one thread each, at most four of them.
OPENROAD_CHECK = timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads 1
OPENROAD_EXTRACT = timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads 4

# A routed layout is extracted once, and again only when the layout changes. The stamp holds
# the layout's path.
LAYOUT_SPEF = $(CHECKS_OUT)/parasitics/layout.spef
define extract
	stamp=$(LAYOUT_SPEF).source; \
	if ! { [ -f $$stamp ] && [ $$stamp -nt $(CHECK_DEF) ] && [ "$$(cat $$stamp)" = "$(abspath $(CHECK_DEF))" ]; }; then \
		mkdir -p $(dir $(LAYOUT_SPEF)); rm -f $$stamp; \
		CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(LAYOUT_SPEF) $(OPENROAD_EXTRACT) checks/extract.tcl \
			> $(CHECKS_OUT)/parasitics/extract.log 2>&1 && echo "$(abspath $(CHECK_DEF))" > $$stamp; \
	fi
endef

# The verdict closes each report: a miss has MISS lines, anything else that failed could not run.
# $(call verdict,NAME,STATUS_VARIABLE)
define verdict
	if [ $$$(2) -eq 0 ]; then echo "$(1): PASS" >> $(CHECKS_OUT)/$(1).rpt; \
	elif grep -q "^MISS" $(CHECKS_OUT)/$(1).rpt; then echo "$(1): FAIL, missed" >> $(CHECKS_OUT)/$(1).rpt; \
	else echo "$(1): FAIL, could not run (see $(CHECKS_OUT)/$(1)*.log)" >> $(CHECKS_OUT)/$(1).rpt; fi; \
	cat $(CHECKS_OUT)/$(1).rpt; exit $$$(2)
endef

# $(call layout_check,NAME,SCRIPT,CORNERS,MODES)
define layout_check
	@mkdir -p $(CHECKS_OUT); rm -f $(CHECKS_OUT)/$(1).rpt $(CHECKS_OUT)/$(1)_*.log; \
	$(extract); \
	status=0; pids=""; logs=""; \
	for corner in $(3); do for entry in $(4); do \
		mode=$${entry%%:*}; log=$(CHECKS_OUT)/$(1)_$${mode}_$$corner.log; logs="$$logs $$log"; \
		CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
			CHECK_SDC="$$(echo $${entry#*:} | tr , ' ')" \
			$(OPENROAD_CHECK) $(2) > $$log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $$logs; do grep -v "^\[INFO" $$log >> $(CHECKS_OUT)/$(1).rpt; done; \
	$(call verdict,$(1),status)
endef

# $(call database_check,NAME,SCRIPT,DEF)
define database_check
	@mkdir -p $(CHECKS_OUT); rm -f $(CHECKS_OUT)/$(1).rpt; status=0; \
	CHECK_DEF=$(3) $(OPENROAD_CHECK) $(2) > $(CHECKS_OUT)/$(1).log 2>&1 || status=1; \
	grep -v "^\[INFO" $(CHECKS_OUT)/$(1).log >> $(CHECKS_OUT)/$(1).rpt; \
	$(call verdict,$(1),status)
endef

# LAYOUT CHECKS
check-utilization:
	@mkdir -p $(CHECKS_OUT); rm -f $(CHECKS_OUT)/utilization.rpt; status=0; \
	for stage in floorplan final; do \
		def=$$([ $$stage = floorplan ] && echo $(CHECK_FLOORPLAN_DEF) || echo $(CHECK_DEF)); \
		CHECK_DEF=$$def CHECK_STAGE=$$stage $(OPENROAD_CHECK) checks/utilization.tcl \
			> $(CHECKS_OUT)/utilization_$$stage.log 2>&1 || status=1; \
		grep -v "^\[INFO" $(CHECKS_OUT)/utilization_$$stage.log >> $(CHECKS_OUT)/utilization.rpt; \
	done; \
	$(call verdict,utilization,status)

check-clock-tree:
	$(call layout_check,clock-tree,checks/clock_tree.tcl,$(CHECK_CORNERS),$(CHECK_MODES))

check-irq-skew:
	$(call layout_check,irq-skew,checks/irq_skew.tcl,$(CHECK_CORNERS),$(firstword $(CHECK_MODES)))

check-timebase-skew:
	$(call layout_check,timebase-skew,checks/timebase_skew.tcl,$(CHECK_CORNERS),$(firstword $(CHECK_MODES)))

check-clock-slew:
	$(call layout_check,clock-slew,checks/clock_slew.tcl,$(CHECK_CORNERS),$(CHECK_MODES))

check-slvt-share:
	$(call database_check,slvt-share,checks/slvt_share.tcl,$(CHECK_DEF))

# The flow's lists of the hold cells that it added give the corner of each cell.
check-hold-buffers: export CHECK_HOLD_CELLS := $(CHECK_HOLD_CELLS)
check-hold-buffers:
	$(call database_check,hold-buffers,checks/hold_buffers.tcl,$(CHECK_DEF))

# SIMULATIONS
# Cell models come from the kit's Liberty, built at run time and never committed. Liberty
# leaves the clock gates out, which tb/scan/clock_gates.v models.
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach vt,LVT SLVT RVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
CELL_MODELS = $(CHECKS_OUT)/cells/cells.v
MACRO_MODELS = tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v
KIT_MODELS = tb/scan/clock_gates.v $(CELL_MODELS) $(MACRO_MODELS)

$(CELL_MODELS):
	@mkdir -p $(@D); echo "cell models from the kit's Liberty in $@"
	@yosys -q -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
		> $(@D)/cells.log 2>&1 || { rm -f $@; cat $(@D)/cells.log; exit 1; }

# $(call simulation_check,NAME,TOP,SOURCES,PASS_LINE,ARGUMENTS,OTHER_INPUTS)
define simulation_check
	@mkdir -p $(CHECKS_OUT); rm -f $(CHECKS_OUT)/$(1).rpt $(CHECKS_OUT)/$(1).log; status=0; \
	for input in $(3) $(6); do [ -f $$input ] || { echo "missing $$input" >> $(CHECKS_OUT)/$(1).log; status=1; }; done; \
	if [ $$status -eq 0 ]; then \
		( cd $(CHECKS_OUT) && timeout $(CHECK_TIMEOUT) $(call SIMULATE,$(2),$(abspath $(3)) $(5)) ) > $(CHECKS_OUT)/$(1).log 2>&1 \
			|| status=1; \
		grep -q "^$(strip $(4))" $(CHECKS_OUT)/$(1).log || status=1; \
	fi; \
	cat $(CHECKS_OUT)/$(1).log >> $(CHECKS_OUT)/$(1).rpt; \
	$(call verdict,$(1),status)
endef

check-irq-latency: $(CELL_MODELS)
	$(call simulation_check,irq-latency,latency_tb,$(CHECK_TESTS)/latency/latency_tb.sv $(KIT_MODELS) $(CHECK_RTL),LATENCY PASS)

check-xprop: $(CELL_MODELS)
	$(call simulation_check,xprop,xprop_tb,$(CHECK_TESTS)/xprop/xprop_tb.sv $(KIT_MODELS) $(CHECK_RTL),XPROP PASS)

# The chain lengths come from the stitching report, whose every line must read. Tap and fill
# cells have no function and leave the copy of the netlist.
SCAN_RUN = $(CHECKS_OUT)/scan
check-scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_RUN); rm -f $(SCAN_RUN)/lengths.txt $(SCAN_RUN)/netlist.v; \
	if [ -f $(CHECK_CHAINS) ]; then \
		awk -F'\t' 'NR == 1 { if ($$1 != "chain") exit 1; next } \
			$$1 !~ /^[0-9]+$$/ || $$2 !~ /^[0-9]+$$/ { exit 1 } { print $$1, $$2; lines++ } \
			END { if (lines != 16) exit 1 }' $(CHECK_CHAINS) > $(SCAN_RUN)/lengths.read \
		&& mv $(SCAN_RUN)/lengths.read $(SCAN_RUN)/lengths.txt \
		|| echo "scan-shift: cannot read 16 chains from $(CHECK_CHAINS)"; \
	fi; \
	if [ -f $(CHECK_NETLIST) ]; then \
		sed -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' $(CHECK_NETLIST) > $(SCAN_RUN)/netlist.v; \
	fi
	$(call simulation_check,scan-shift,scan_shift_tb,$(CHECK_TESTS)/scan/scan_shift_tb.sv $(KIT_MODELS) $(SCAN_RUN)/netlist.v,\
		SCAN SHIFT PASS,+lengths=$(abspath $(SCAN_RUN)/lengths.txt),$(SCAN_RUN)/lengths.txt)

# SELF-TEST
# Each check must report a miss on its bad input from tests/cases, and fail as unable to run on
# a missing or unreadable input. The bad RTL is a patched copy of rtl/.
SELFTEST = $(CHECKS_OUT)/selftest
SMALL_BLOCK = $(SELFTEST)/small_block/small_block.def
SMALL_BLOCK_MODES = func:tests/cases/layout/small_block_func.sdc shift:tests/cases/layout/small_block_shift.sdc
SMALL_BLOCK_HOLD_CELLS = tests/cases/layout/small_block_hold_cells.tsv
DANGLING_HOLD_CELL = $(SELFTEST)/dangling_hold_cell/dangling_hold_cell.def
NO_FILE = $(SELFTEST)/missing

# $(call expect,CHECK,VERDICT,CASE,VARIABLES)
define expect
	out=$(SELFTEST)/$(1)-$(3); \
	if $(MAKE) --no-print-directory check-$(1) CHECKS_OUT=$$out CELL_MODELS=$(CELL_MODELS) $(4) > $$out.log 2>&1; then \
		echo "selftest: $(1) passed where it must fail ($(2))"; failed=1; \
	elif grep -q "^$(1): FAIL, $(2)" $$out/$(1).rpt; then \
		echo "selftest: $(1) failed on $(3), $(2)"; \
	else \
		echo "selftest: $(1) failed, but not as '$(2)' (see $$out.log)"; failed=1; \
	fi
endef

own-checks-selftest: $(CELL_MODELS)
	@rm -rf $(SELFTEST); mkdir -p $(dir $(SMALL_BLOCK)); failed=0; \
	CASE_DEF=$(SMALL_BLOCK) $(OPENROAD_CHECK) tests/cases/layout/small_block.tcl > $(SELFTEST)/small_block.log 2>&1 \
		|| { echo "selftest: the small block was not built (see $(SELFTEST)/small_block.log)"; exit 1; }; \
	mkdir -p $(dir $(DANGLING_HOLD_CELL)); \
	CASE_DEF=$(SMALL_BLOCK) BAD_DEF=$(DANGLING_HOLD_CELL) $(OPENROAD_CHECK) tests/cases/layout/dangling_hold_cell.tcl \
		> $(SELFTEST)/dangling_hold_cell.log 2>&1 \
		|| { echo "selftest: the dangling hold cell case was not built (see $(SELFTEST)/dangling_hold_cell.log)"; exit 1; }; \
	for case in latency/slow_trigger xprop/credit_without_reset; do \
		mkdir -p $(SELFTEST)/$$case && cp -r rtl $(SELFTEST)/$$case/ \
			&& patch -s -p1 -d $(SELFTEST)/$$case < tests/cases/$$case.patch \
			|| { echo "selftest: tests/cases/$$case.patch does not apply"; exit 1; }; \
	done; \
	$(call expect,utilization,missed,small_block,CHECK_DEF=$(SMALL_BLOCK) CHECK_FLOORPLAN_DEF=$(SMALL_BLOCK)); \
	for check in clock-tree irq-skew timebase-skew clock-slew slvt-share hold-buffers; do \
		$(call expect,$$check,missed,small_block,CHECK_DEF=$(SMALL_BLOCK) CHECK_MODES="$(SMALL_BLOCK_MODES)" CHECK_HOLD_CELLS=$(SMALL_BLOCK_HOLD_CELLS)); \
	done; \
	$(call expect,hold-buffers,could not run,dangling_hold_cell,CHECK_DEF=$(DANGLING_HOLD_CELL) CHECK_HOLD_CELLS=$(SMALL_BLOCK_HOLD_CELLS)); \
	$(call expect,hold-buffers,could not run,unrecorded_hold_cells,CHECK_DEF=$(SMALL_BLOCK) CHECK_HOLD_CELLS=tests/cases/layout/no_hold_cells.tsv); \
	$(call expect,irq-latency,missed,slow_trigger,CHECK_RTL="$$(echo $(SELFTEST)/latency/slow_trigger/rtl/*.v)"); \
	$(call expect,xprop,missed,credit_without_reset,CHECK_RTL="$$(echo $(SELFTEST)/xprop/credit_without_reset/rtl/*.v)"); \
	$(call expect,scan-shift,missed,broken_chains,CHECK_NETLIST=tests/cases/scan/broken_chains.v CHECK_CHAINS=tests/cases/scan/broken_chains.tsv); \
	for check in utilization clock-tree irq-skew timebase-skew clock-slew slvt-share hold-buffers; do \
		$(call expect,$$check,could not run,no_layout,CHECK_DEF=$(NO_FILE).def CHECK_FLOORPLAN_DEF=$(NO_FILE).def); \
	done; \
	$(call expect,irq-latency,could not run,no_rtl,CHECK_RTL=$(NO_FILE).v); \
	$(call expect,xprop,could not run,no_rtl,CHECK_RTL=$(NO_FILE).v); \
	$(call expect,scan-shift,could not run,no_netlist,CHECK_NETLIST=$(NO_FILE).v); \
	$(call expect,scan-shift,could not run,unreadable_chains,CHECK_NETLIST=tests/cases/scan/broken_chains.v CHECK_CHAINS=tests/cases/scan/broken_chains.v); \
	$(MAKE) --no-print-directory abstract-selftest || failed=1; \
	exit $$failed

# HAND-OFF VIEWS
# The abstract against the interface documents and the final DEF, and each timing model in an
# otherwise empty parent against flat timing of the routed block with the parasitics that the
# models were written from. Flat sessions take about a minute each.
CHECK_VIEWS ?= $(CHECK_BUILD)/views
CHECK_ABSTRACT ?= $(CHECK_VIEWS)/dawsonite_eva.lef
CHECK_VIEWS_SPEF ?= $(CHECK_BUILD)/6_final.spef
HANDOFF_MODES ?= func:constraints/handoff_func.sdc shift:constraints/handoff_shift.sdc
ABSTRACT_TIMING = $(CHECKS_OUT)/abstract_timing

check-abstract:
	@mkdir -p $(CHECKS_OUT); rm -f $(CHECKS_OUT)/abstract.rpt; status=0; \
	timeout $(CHECK_TIMEOUT) python3 checks/abstract.py --lef $(CHECK_ABSTRACT) --def $(CHECK_DEF) $(PAD_ORIGIN_OPTION) \
		> $(CHECKS_OUT)/abstract.log 2>&1 || status=1; \
	cat $(CHECKS_OUT)/abstract.log >> $(CHECKS_OUT)/abstract.rpt; \
	$(call verdict,abstract,status)

check-abstract-timing:
	@mkdir -p $(ABSTRACT_TIMING); rm -f $(CHECKS_OUT)/abstract-timing.rpt $(CHECKS_OUT)/abstract-timing_*.log; \
	status=0; pids=""; logs=""; \
	for corner in $(CHECK_CORNERS); do for entry in $(HANDOFF_MODES); do \
		mode=$${entry%%:*}; sdc=$${entry#*:}; view=$$([ $$corner = SS ] && echo slow || echo fast); \
		log=$(CHECKS_OUT)/abstract-timing_$${mode}_$$corner.log; logs="$$logs $$log"; \
		figures=$(ABSTRACT_TIMING)/flat_$${mode}_$$corner.tsv; rm -f $$figures; \
		( CHECK_SIDE=flat CHECK_FIGURES=$$figures CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_VIEWS_SPEF) \
			CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$$sdc $(OPENROAD_CHECK) checks/abstract_timing.tcl \
		  && CHECK_SIDE=model CHECK_FIGURES=$$figures CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$$sdc \
			CHECK_LEF=$(CHECK_VIEWS)/dawsonite_eva.lef CHECK_LIBERTY=$(CHECK_VIEWS)/dawsonite_eva_$${mode}_$$view.lib \
			CHECK_PARENT=$(ABSTRACT_TIMING)/parent_$${mode}_$$corner.v $(OPENROAD_CHECK) checks/abstract_timing.tcl \
		) > $$log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $$logs; do grep -v "^\[INFO" $$log >> $(CHECKS_OUT)/abstract-timing.rpt; done; \
	$(call verdict,abstract-timing,status)

# The abstract check on a damaged abstract, and the timing check on a model whose trig_irq[0]
# is 20 ps late. The second needs the built views and layout.
abstract-selftest:
	@rm -rf $(SELFTEST)/abstract; mkdir -p $(SELFTEST)/abstract; failed=0; \
	$(call expect,abstract,missed,damaged,CHECK_ABSTRACT=tests/cases/abstract/damaged.lef CHECK_DEF=tests/cases/abstract/die.def); \
	for fault in "SIZE" "ev_credit.0. is not on the north edge" "trig_irq.3. is not on the east edge on M4" \
		"reg_wdata.31. has no pin" "obstruction on M3" "obstruction on M9 covers the VDD pin" "VSS has no pin shape on M8" \
		"VDD pad at (75, 25) um lands on no VDD pin" "VSS pad at (100, 25) um lands on a VDD pin"; do \
		grep -q "^MISS.*$$fault" $(SELFTEST)/abstract-damaged/abstract.rpt \
			|| { echo "selftest: abstract missed no '$$fault' in the damaged abstract"; failed=1; }; \
	done; \
	$(call expect,abstract,could not run,no_abstract,CHECK_ABSTRACT=$(NO_FILE).lef); \
	mkdir -p $(SELFTEST)/abstract/late_irq && cp $(CHECK_VIEWS)/dawsonite_eva.lef $(SELFTEST)/abstract/late_irq/ \
		&& python3 tests/cases/abstract/late_irq.py $(CHECK_VIEWS)/dawsonite_eva_func_slow.lib \
			$(SELFTEST)/abstract/late_irq/dawsonite_eva_func_slow.lib \
		|| { echo "selftest: no late trig_irq model from $(CHECK_VIEWS)"; exit 1; }; \
	$(call expect,abstract-timing,missed,late_irq,CHECK_VIEWS=$(SELFTEST)/abstract/late_irq CHECK_CORNERS=SS \
		HANDOFF_MODES=func:constraints/handoff_func.sdc); \
	$(call expect,abstract-timing,could not run,no_layout,CHECK_DEF=$(NO_FILE).def CHECK_CORNERS=SS \
		HANDOFF_MODES=func:constraints/handoff_func.sdc); \
	exit $$failed

# RELEASE 1.2'S PIN ORDER
# A compact derivative keeps release 1.2's cell and signal pins, each on its edge, layer and size
# and in its order along the edge, while the places along the edge scale with the die. The
# candidate is an abstract or a placed or final DEF.
ORDER_REFERENCE ?= views/dawsonite_eva.lef
ORDER_CANDIDATE ?= build/dawsonite_eva_compact/3_place.def
ORDER_OUT ?= build/checks_compact
ORDER_SELFTEST = $(ORDER_OUT)/selftest/abstract-order
ORDER_CASES = tests/cases/compact
ABSTRACT_ORDER = timeout $(CHECK_TIMEOUT) python3 checks/abstract_order.py

.PHONY: check-abstract-order check-abstract-order-selftest

# A run that ends without a verdict, a crash or a time-out among them, could not run.
check-abstract-order:
	@mkdir -p $(ORDER_OUT); status=0; \
	$(ABSTRACT_ORDER) --reference $(ORDER_REFERENCE) --candidate $(ORDER_CANDIDATE) \
		> $(ORDER_OUT)/abstract-order.rpt 2>&1 || status=1; \
	verdict=$$(tail -1 $(ORDER_OUT)/abstract-order.rpt); \
	if [ "$$verdict" != "abstract-order: PASS" ]; then status=1; fi; \
	if [ $$status -ne 0 ] && ! echo "$$verdict" | grep -q "^abstract-order: FAIL"; then \
		echo "abstract-order: FAIL, could not run: the script ended without a verdict" >> $(ORDER_OUT)/abstract-order.rpt; status=1; \
	fi; \
	cat $(ORDER_OUT)/abstract-order.rpt; exit $$status

# $(call abstract_order_case,NAME,EXPECTED_MISS,COMMAND)
define abstract_order_case
	$(3)
	@if cmp -s $(ORDER_SELFTEST)/$(1)$(suffix $(ORDER_CANDIDATE)) $(ORDER_CANDIDATE); then \
		echo "check-abstract-order-selftest: the $(1) case changed nothing"; exit 1; fi
	@if $(ABSTRACT_ORDER) --reference $(ORDER_CANDIDATE) --candidate $(ORDER_SELFTEST)/$(1)$(suffix $(ORDER_CANDIDATE)) \
		> $(ORDER_SELFTEST)/$(1).rpt 2>&1; then echo "check-abstract-order passed the $(1) case"; exit 1; fi
	@grep -q "^abstract-order: FAIL, missed$$" $(ORDER_SELFTEST)/$(1).rpt && grep -q '$(2)' $(ORDER_SELFTEST)/$(1).rpt \
		|| { echo "check-abstract-order-selftest: no '$(2)' on the $(1) case (see $(ORDER_SELFTEST)/$(1).rpt)"; exit 1; }
endef

# The check must miss trig_irq[0] taken from the east edge to the west edge and two swapped
# neighbours of core 0's event data on the north edge, must pass the candidate against itself,
# and must fail as unable to run on a missing candidate.
# A dot stands for each comma of a message, which would split the arguments of the call.
check-abstract-order-selftest:
	@test -f $(ORDER_CANDIDATE) || { echo "check-abstract-order-selftest: no $(ORDER_CANDIDATE)"; exit 1; }
	@rm -rf $(ORDER_SELFTEST); mkdir -p $(ORDER_SELFTEST)
	$(call abstract_order_case,pin_other_edge,^MISS pin trig_irq\[0\]: edge east in reference. west in candidate$$,\
		python3 $(ORDER_CASES)/pin_other_edge.py $(ORDER_CANDIDATE) $(ORDER_SELFTEST)/pin_other_edge$(suffix $(ORDER_CANDIDATE)) 'trig_irq[0]')
	$(call abstract_order_case,swapped_pins,^MISS order north: place [0-9]* of [0-9]* holds ev_data\[[23]\] in reference. ev_data\[[23]\] in candidate. 2 pins out of place$$,\
		python3 $(ORDER_CASES)/swapped_pins.py $(ORDER_CANDIDATE) $(ORDER_SELFTEST)/swapped_pins$(suffix $(ORDER_CANDIDATE)) 'ev_data[2]' 'ev_data[3]')
	@$(ABSTRACT_ORDER) --reference $(ORDER_CANDIDATE) --candidate $(ORDER_CANDIDATE) > $(ORDER_SELFTEST)/itself.rpt 2>&1 \
		|| { echo "check-abstract-order failed the candidate against itself (see $(ORDER_SELFTEST)/itself.rpt)"; exit 1; }
	@if $(MAKE) --no-print-directory check-abstract-order ORDER_CANDIDATE=$(ORDER_SELFTEST)/missing.def \
		ORDER_OUT=$(ORDER_SELFTEST)/missing > $(ORDER_SELFTEST)/missing.log 2>&1; then \
		echo "check-abstract-order passed a missing candidate"; exit 1; fi
	@grep -q "^abstract-order: FAIL, could not run" $(ORDER_SELFTEST)/missing/abstract-order.rpt \
		|| { echo "check-abstract-order-selftest: a missing candidate did not end as 'could not run'"; exit 1; }
	@echo "check-abstract-order: fails on a pin on another edge, two swapped pins and a missing candidate, as it must"
