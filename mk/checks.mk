# Project checks: four-state reset run, scan shift, latency and mutant proofs

CHECKS_BUILD := build/checks
CHECKS_PYTHON := openroad -python -no_splash -threads 4 -exit
SCAN_TILE_DB ?= build/scc_tile/final.odb
SCAN_TOP_DB ?= build/hubli_scc/final.odb
SCAN_TILE_NETLIST ?= build/scc_tile/final.v
SCAN_TOP_BUILD := build/checks_top
LATENCY_TILE_DB ?= build/scc_tile/final.odb

.PHONY: xcheck xcheck-tile xcheck-top xcheck-negative
.PHONY: scan-check scan-check-negative scan-report scan-check-top scan-check-top-negative
.PHONY: latency latency-netlist latency-negative

# Four-state reset run of the tile and of the top
xcheck: xcheck-tile xcheck-top

xcheck-tile:
	python3 scripts/xcheck.py scc_tile --out $(CHECKS_BUILD)/xcheck_scc_tile

xcheck-top:
	python3 scripts/xcheck.py hubli_scc --out $(CHECKS_BUILD)/xcheck_hubli_scc

# The run must fail on a copy of the RTL without the chain_se reset
XCHECK_NEGATIVE := $(CHECKS_BUILD)/xcheck_negative
xcheck-negative:
	@rm -rf $(XCHECK_NEGATIVE) && mkdir -p $(XCHECK_NEGATIVE)
	cp -r rtl $(XCHECK_NEGATIVE)/rtl
	sed -i "/^ *chain_se *<= 1'b0;/d" $(XCHECK_NEGATIVE)/rtl/scc_broadcast.sv
	@! cmp -s rtl/scc_broadcast.sv $(XCHECK_NEGATIVE)/rtl/scc_broadcast.sv || \
		{ echo "xcheck-negative: the chain_se reset was not found in rtl/scc_broadcast.sv"; exit 1; }
	@for level in scc_tile hubli_scc; do \
		if python3 scripts/xcheck.py $$level --rtl-root $(XCHECK_NEGATIVE) --out $(XCHECK_NEGATIVE)/$$level \
			> $(XCHECK_NEGATIVE)/$$level.log 2>&1; then \
			cat $(XCHECK_NEGATIVE)/$$level.log; echo "xcheck-negative: $$level passed without the chain_se reset"; exit 1; fi; \
		grep -E "^xcheck: chain_se(_[0-7])? +unknown" $(XCHECK_NEGATIVE)/$$level.log || \
			{ cat $(XCHECK_NEGATIVE)/$$level.log; echo "xcheck-negative: $$level failed for another reason"; exit 1; }; \
		grep "^xcheck: FAIL" $(XCHECK_NEGATIVE)/$$level.log; \
	done
	@echo "xcheck-negative: the missing chain_se reset was caught at both levels"

# Shift through every chain of the tile's netlist
# The databases are not prerequisites, because their rules would start the
# physical flow whenever a flow input has changed. The script fails on a
# missing database instead.
scan-check:
	python3 scripts/scan_shift.py $(SCAN_TILE_DB) --design designs/scc_tile.json --chains 8 --verdict $@ \
		--out $(CHECKS_BUILD)/scan_scc_tile --report $(CHECKS_BUILD)/scan_scc_tile/chains.txt

# Chain lengths, inversions and flop counts, traced from the netlist alone
scan-report:
	python3 scripts/scan_shift.py $(SCAN_TILE_DB) --design designs/scc_tile.json --chains 8 --trace-only \
		--out $(CHECKS_BUILD)/scan_report --report $(CHECKS_BUILD)/scan_report/chains.txt

# The shift must fail on a chain broken in one place and on a flop held out
# of shift, the first found by the trace and the second by the simulation
SCAN_NEGATIVE := $(CHECKS_BUILD)/scan_negative
scan-check-negative:
	@rm -rf $(SCAN_NEGATIVE) && mkdir -p $(SCAN_NEGATIVE)
	$(CHECKS_PYTHON) tests/cases/break_scan_chain.py $(SCAN_TILE_DB) $(SCAN_NEGATIVE)/broken_chain.odb
	@if python3 scripts/scan_shift.py $(SCAN_NEGATIVE)/broken_chain.odb --design designs/scc_tile.json --chains 8 \
		--out $(SCAN_NEGATIVE)/broken_chain > $(SCAN_NEGATIVE)/broken_chain.log 2>&1; then \
		echo "scan-check-negative: the check passed a broken chain"; exit 1; fi
	@grep "^scan_shift: FAIL chain 3 has 0 scan hops" $(SCAN_NEGATIVE)/broken_chain.log || \
		{ cat $(SCAN_NEGATIVE)/broken_chain.log; echo "scan-check-negative: the broken chain failed for another reason"; exit 1; }
	$(CHECKS_PYTHON) tests/cases/hold_scan_flop.py $(SCAN_TILE_DB) $(SCAN_NEGATIVE)/held_flop.odb
	@if python3 scripts/scan_shift.py $(SCAN_NEGATIVE)/held_flop.odb --design designs/scc_tile.json --chains 8 \
		--out $(SCAN_NEGATIVE)/held_flop > $(SCAN_NEGATIVE)/held_flop.log 2>&1; then \
		echo "scan-check-negative: the check passed a flop held out of shift"; exit 1; fi
	@grep "^scan_shift: chain 5: .* bits wrong" $(SCAN_NEGATIVE)/held_flop.log || \
		{ cat $(SCAN_NEGATIVE)/held_flop.log; echo "scan-check-negative: the held flop failed for another reason"; exit 1; }
	@echo "scan-check-negative: the broken chain and the held flop were caught"

# Shift through every chain of the top, with the tile's netlist in its eight instances
scan-check-top:
	python3 scripts/scan_shift.py $(SCAN_TOP_DB) --design designs/hubli_scc.json --netlist $(SCAN_TILE_NETLIST) \
		--chains 73 --verdict $@ --out $(SCAN_TOP_BUILD)/scan_hubli_scc --report $(SCAN_TOP_BUILD)/scan_hubli_scc/chains.txt

# Run the top's check on a copy of its database with one fault, and expect
# it to fail with the given line
# Arguments: fault, the case and its options, more options of the check, expected line
SCAN_TOP_NEGATIVE := $(SCAN_TOP_BUILD)/scan_negative
define scan_top_fault
	$(CHECKS_PYTHON) tests/cases/$(word 1,$(2)) $(SCAN_TOP_DB) $(SCAN_TOP_NEGATIVE)/$(1).odb $(wordlist 2,9,$(2))
	@if python3 scripts/scan_shift.py $(SCAN_TOP_NEGATIVE)/$(1).odb --design designs/hubli_scc.json \
		--netlist $(SCAN_TILE_NETLIST) --chains 73 $(3) --out $(SCAN_TOP_NEGATIVE)/$(1) \
		> $(SCAN_TOP_NEGATIVE)/$(1).log 2>&1; then \
		echo "scan-check-top-negative: the check passed the $(1) fault"; exit 1; fi
	@grep -E "$(4)" $(SCAN_TOP_NEGATIVE)/$(1).log || \
		{ cat $(SCAN_TOP_NEGATIVE)/$(1).log; echo "scan-check-top-negative: the $(1) fault failed for another reason"; exit 1; }
endef

# The top's check must fail on a tile chain cut at the tile's scan_out, on a
# memory clock chain with one flop on fab_clk, and on a flop whose scan
# enable is tied low. The trace alone judges the clock, because the bench
# drives both clock ports from one shift clock. The held flop must show in
# the trace and in the shift.
scan-check-top-negative:
	@rm -rf $(SCAN_TOP_NEGATIVE) && mkdir -p $(SCAN_TOP_NEGATIVE)
	$(call scan_top_fault,cut,cut_top_chain.py --fault cut,,^scan_shift: FAIL chain 21 has 0 scan hops after u_tile2/)
	@grep "^scan_shift: FAIL .* chains are broken" $(SCAN_TOP_NEGATIVE)/cut.log
	$(call scan_top_fault,clock,cut_top_chain.py --fault clock,--trace-only,^scan_shift: FAIL chain 66 crosses clock domains: .* 1 on fab_clk)
	$(call scan_top_fault,enable,hold_scan_flop.py 64,,^scan_shift: FAIL flop .* \(chain 64\) is held out of shift: its SE comes from scan_hold_tie)
	@grep -E "^scan_shift: chain 64: .* bits wrong" $(SCAN_TOP_NEGATIVE)/enable.log || \
		{ echo "scan-check-top-negative: the shift did not show the held flop"; exit 1; }
	@echo "scan-check-top-negative: the cut chain, the crossing clock and the held flop were caught"

# Latency on the RTL, and on the tile's netlist under the top's RTL
latency:
	python3 scripts/latency.py --out $(CHECKS_BUILD)/latency_rtl

latency-netlist: $(LATENCY_TILE_DB)
	python3 scripts/latency.py --tile $(LATENCY_TILE_DB) --out $(CHECKS_BUILD)/latency_netlist

# The measure must fail on a top with one more register before tile 5
LATENCY_NEGATIVE := $(CHECKS_BUILD)/latency_negative
latency-negative:
	@rm -rf $(LATENCY_NEGATIVE) && mkdir -p $(LATENCY_NEGATIVE)
	python3 tests/cases/latency_late_tile.py rtl $(LATENCY_NEGATIVE)/rtl
	@if python3 scripts/latency.py --rtl-root $(LATENCY_NEGATIVE) --out $(LATENCY_NEGATIVE)/run \
		> $(LATENCY_NEGATIVE)/run.log 2>&1; then \
		cat $(LATENCY_NEGATIVE)/run.log; echo "latency-negative: the measure passed a late tile"; exit 1; fi
	@grep "^latency: tile 5: scan-out to response 7 cycles" $(LATENCY_NEGATIVE)/run.log || \
		{ cat $(LATENCY_NEGATIVE)/run.log; echo "latency-negative: the measure failed for another reason"; exit 1; }
	@echo "latency-negative: the late tile was caught"

# Port equivalence proofs of the tile's run-start marker and mode copy
# mutants and of the top's X-mask reset mutant, each on a copy of the
# tile's RTL
PROOF_BUILD ?= $(CHECKS_BUILD)/proofs
.PHONY: marker-proof marker-proof-negative xmask-reset-proof mode-copy-proof mode-copy-proof-negative

marker-proof:
	python3 scripts/mutant_proof.py marker --seconds 900 --out $(PROOF_BUILD)/marker

xmask-reset-proof:
	python3 scripts/mutant_proof.py xmask-reset --seconds 900 --out $(PROOF_BUILD)/xmask_reset

# The proof must fail, with a counterexample seen in simulation, when the
# marker never copies the mask
marker-proof-negative:
	@mkdir -p $(PROOF_BUILD) && rm -f $(PROOF_BUILD)/marker_lost.log
	@if python3 scripts/mutant_proof.py marker-lost --seconds 900 --out $(PROOF_BUILD)/marker_lost \
		> $(PROOF_BUILD)/marker_lost.log 2>&1; then \
		cat $(PROOF_BUILD)/marker_lost.log; echo "marker-proof-negative: the proof passed a lost marker"; exit 1; fi
	@grep "^mutant_proof: replay: cycle" $(PROOF_BUILD)/marker_lost.log
	@grep "^mutant_proof: FAIL COUNTEREXAMPLE: marker-lost changes" $(PROOF_BUILD)/marker_lost.log || \
		{ cat $(PROOF_BUILD)/marker_lost.log; echo "marker-proof-negative: the proof failed for another reason"; exit 1; }
	@echo "marker-proof-negative: the lost marker was caught"

mode-copy-proof:
	python3 scripts/mutant_proof.py mode-copy --seconds 900 --out $(PROOF_BUILD)/mode_copy

# The proof must fail, with a counterexample seen in simulation, when the
# mode code is never copied
mode-copy-proof-negative:
	@mkdir -p $(PROOF_BUILD) && rm -f $(PROOF_BUILD)/mode_copy_lost.log
	@if python3 scripts/mutant_proof.py mode-copy-lost --seconds 900 --out $(PROOF_BUILD)/mode_copy_lost \
		> $(PROOF_BUILD)/mode_copy_lost.log 2>&1; then \
		cat $(PROOF_BUILD)/mode_copy_lost.log; echo "mode-copy-proof-negative: the proof passed a lost mode copy"; exit 1; fi
	@grep "^mutant_proof: replay: cycle" $(PROOF_BUILD)/mode_copy_lost.log
	@grep "^mutant_proof: FAIL COUNTEREXAMPLE: mode-copy-lost changes" $(PROOF_BUILD)/mode_copy_lost.log || \
		{ cat $(PROOF_BUILD)/mode_copy_lost.log; echo "mode-copy-proof-negative: the proof failed for another reason"; exit 1; }
	@echo "mode-copy-proof-negative: the lost mode copy was caught"

# A shift session must free scan_en so that the clock gates pass the shift
# clock (flow/hubli_scc/shift_scan_en.tcl): the procedure must report the
# register behind the gate, and must fail where no register is gated
.PHONY: shift-gate-check
shift-gate-check:
	@mkdir -p $(CHECKS_BUILD)
	SHIFT_GATE_NETLIST=tests/cases/shift_gate.v sta -no_splash -exit tests/cases/shift_gate.tcl > $(CHECKS_BUILD)/shift_gate.log 2>&1 || \
		{ cat $(CHECKS_BUILD)/shift_gate.log; echo "shift-gate-check: FAIL on the gated register"; exit 1; }
	@grep -E "^shift-gate-check: 1 of 2 register data pins have a hold check with scan_en held, 2 with scan_en free" $(CHECKS_BUILD)/shift_gate.log
	@grep -E "^shift-gate-check: worst hold over the 1 data pins .* at u_gated/D" $(CHECKS_BUILD)/shift_gate.log || \
		{ cat $(CHECKS_BUILD)/shift_gate.log; echo "shift-gate-check: FAIL the gated register was not reported"; exit 1; }
	@if SHIFT_GATE_NETLIST=tests/cases/shift_no_gate.v sta -no_splash -exit tests/cases/shift_gate.tcl \
		> $(CHECKS_BUILD)/shift_no_gate.log 2>&1; then \
		cat $(CHECKS_BUILD)/shift_no_gate.log; echo "shift-gate-check: FAIL the procedure passed a netlist without a gate"; exit 1; fi
	@grep "^shift-gate-check: FAIL freeing scan_en timed no further register" $(CHECKS_BUILD)/shift_no_gate.log || \
		{ cat $(CHECKS_BUILD)/shift_no_gate.log; echo "shift-gate-check: FAIL the ungated netlist failed for another reason"; exit 1; }
	@echo "shift-gate-check: PASS (the gated register is timed once scan_en is free; an ungated netlist is refused)"
