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

.PHONY: eco-mutant-tests eco-mutant-proofs eco-mutant-proofs-selftest
ECO_CASES = tests/cases/eco
ECO_MUTANT_WORK = $(PROOF_WORK)/eco/mutants

# Each mutant of the acknowledge in the uclk reset fails the test that kills it
eco-mutant-tests: eco-sources
	tb/proofs/handshake.sh $(ECO_SOURCES)/rtl $(ECO_MUTANT_WORK) FAIL ack_held $(ECO_CASES)/acknowledge_kept.patch
	tb/proofs/handshake.sh $(ECO_SOURCES)/rtl $(ECO_MUTANT_WORK) FAIL ack_held $(ECO_CASES)/acknowledge_or_request.patch
	SOURCE_ROOT=$(ECO_SOURCES) tb/proofs/bench_fault.sh $(ECO_CASES)/acknowledge_from_request.patch reset_alone \
		"write acknowledged after the uclk reset" $(ECO_MUTANT_WORK)

# Survivor 91 of release 1.2 equals the RTL at every port under the rules of the register port
eco-mutant-proofs: eco-sources
	tb/proofs/handshake.sh $(ECO_SOURCES)/rtl $(ECO_MUTANT_WORK) PASS same_ports $(ECO_CASES)/reply_capture_held.patch

# The comparison fails without the pause after an aborted request, on release 1.1 and on the
# acknowledge of release 1.1
eco-mutant-proofs-selftest: eco-sources
	ABORT_WAIT=0 tb/proofs/handshake.sh $(ECO_SOURCES)/rtl $(PROOF_WORK)/eco/no_pause FAIL same_ports \
		$(ECO_CASES)/reply_capture_held.patch
	tb/proofs/handshake.sh rtl $(PROOF_WORK)/release FAIL same_ports $(ECO_CASES)/reply_capture_held.patch
	tb/proofs/handshake.sh $(ECO_SOURCES)/rtl $(ECO_MUTANT_WORK) FAIL same_ports $(ECO_OLD_ACKNOWLEDGE)
