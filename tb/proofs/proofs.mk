PROOF_WORK ?= build/proofs
PROOF_CASES = tests/cases/mutants

.PHONY: proofs proofs-selftest bench-selftest bench-four-state bench-four-state-selftest

# Mutant survivors proved equivalent at the ports, and the floor kept live through every reset
proofs:
	tb/proofs/miter.sh readout_request_stuck $(PROOF_CASES)/readout_request_stuck.patch tb/proofs/readout.keep $(PROOF_WORK) PASS
	tb/proofs/miter.sh sweep_start_m3 $(PROOF_CASES)/sweep_start_m3.patch tb/proofs/sweep_start.keep $(PROOF_WORK) PASS
	tb/proofs/floor_live.sh - $(PROOF_WORK) PASS

# Each proof fails on a bad input
proofs-selftest:
	tb/proofs/miter.sh open_write_enable $(PROOF_CASES)/open_write_enable.patch tb/proofs/sweep_start.keep $(PROOF_WORK) FAIL
	tb/proofs/floor_live.sh $(PROOF_CASES)/uclk_time_reset.patch $(PROOF_WORK) FAIL

# The bench phases for the reset blind spots fail on the faults they look for
bench-selftest:
	tb/proofs/bench_fault.sh $(PROOF_CASES)/time_pipeline_reset.patch reset_alone "core 6\|m2 c6" $(PROOF_WORK)
	tb/proofs/bench_fault.sh $(PROOF_CASES)/acknowledge_sync_reset.patch reset_together "uclk was stopped" $(PROOF_WORK)

# The whole bench list in the four-state simulator. Sign-off runs the bench in Verilator, which
# reads an out-of-range array index as its raw bits and so once hid a fault of the bench itself.
BENCH_SIMULATE = $(call SIMULATE,dawsonite_eva_tb,)
bench-four-state:
	SIMULATE='$(BENCH_SIMULATE)' tb/proofs/four_state.sh - $(PROOF_WORK) PASS

bench-four-state-selftest:
	SIMULATE='$(BENCH_SIMULATE)' tb/proofs/four_state.sh $(PROOF_CASES)/time_pipeline_reset.patch $(PROOF_WORK) FAIL

proofs proofs-selftest bench-selftest bench-four-state bench-four-state-selftest: build-folder

.PHONY: eco-proofs eco-proofs-selftest

# The register port's handshake on the patched copy of release 1.2
eco-proofs: eco-sources
	tb/proofs/handshake.sh $(ECO_SOURCES)/rtl $(PROOF_WORK)/eco PASS

# The same proofs fail on the RTL of release 1.1
eco-proofs-selftest: build-folder
	tb/proofs/handshake.sh rtl $(PROOF_WORK)/release FAIL
