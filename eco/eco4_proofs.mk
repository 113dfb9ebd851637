# B3'S HAND-MADE SURVIVOR
# The survivor loads the active report-only bit at the copy's first entry, not its last. Its only reader is the
# strobe mask of the subband pass, so the lemma here says that no result strobe (res_strobe) is high inside the copy
# window. The proof pairs the survivor with B3's RTL and lets the two active bits differ only inside the window. The
# level's SRAM gates are on a stronger gating cell, read with the same model as the others.
ECO4_PROOFS ?= $(BUILD)/eco4-proof
ECO4_PROOF_OPTIONS = --design $(ECO4)/design.json --active u_ingress.cfg_report_only \
	--observed u_rate_search.res_strobe --gate-cell ICGx8DC_ASAP7_75t_L --clock-gates 57

# The survivor's bit is loaded 14 entries ahead of the design's, so the induction must reach back over a whole copy
# to see both load the same shadow bit. It closes after 18 cycles and stays open at B2's 12.
ECO4_MUTANT_OPTIONS = $(ECO4_PROOF_OPTIONS) --induction-cycles 20

.PHONY: eco4-copy-lemma eco4-copy-lemma-fails eco4-hand-mutant-proof eco4-hand-mutant-proof-fails

eco4-copy-lemma: $(ECO4)/design.json
	python3 scripts/prove_copy_window.py lemma --work $(ECO4_PROOFS)/copy_window $(ECO4_PROOF_OPTIONS)

# A copy that starts without waiting for both banks' passes lets the last results of a report strobe while it runs,
# and the lemma must fail.
eco4-copy-lemma-fails: $(ECO4)/design.json
	mkdir -p $(ECO4_PROOFS)
	python3 scripts/prove_copy_window.py lemma --work $(ECO4_PROOFS)/copy_ignores_banks $(ECO4_PROOF_OPTIONS) \
		--patch eco/eco4/proofs/copy_ignores_banks.patch > $(ECO4_PROOFS)/copy_ignores_banks.log; \
		status=$$?; cat $(ECO4_PROOFS)/copy_ignores_banks.log; \
		test $$status -ne 0 && grep -q '^FAIL copy window lemma: .* inside the window in cycle' \
		$(ECO4_PROOFS)/copy_ignores_banks.log

eco4-hand-mutant-proof: $(ECO4)/design.json eco4-copy-lemma
	python3 scripts/prove_copy_window.py mutant --work $(ECO4_PROOFS)/active_first_entry $(ECO4_MUTANT_OPTIONS) \
		--patch eco/eco4/mutants/active_first_entry.patch --search-cycles 16

# Code 6 left out of the ready decode's open condition changes sinr_ready, which the search must find. The active
# bit loaded in every cycle differs outside a copy from cycle 5, which the base case must find. Its masked results
# reach the port in cycle 14, so its search is cut to 8 cycles to leave it to the base case.
eco4-hand-mutant-proof-fails: $(ECO4)/design.json
	mkdir -p $(ECO4_PROOFS)
	python3 scripts/prove_copy_window.py mutant --work $(ECO4_PROOFS)/open_ok_term $(ECO4_MUTANT_OPTIONS) \
		--patch eco/eco4/mutants/open_ok_term.patch --search-cycles 16 > $(ECO4_PROOFS)/open_ok_term.log; \
		status=$$?; cat $(ECO4_PROOFS)/open_ok_term.log; \
		test $$status -ne 0 && grep -q '^FAIL mutant proof: .* differs in cycle' $(ECO4_PROOFS)/open_ok_term.log
	python3 scripts/prove_copy_window.py mutant --work $(ECO4_PROOFS)/active_every_cycle $(ECO4_MUTANT_OPTIONS) \
		--search-cycles 8 --patch eco/eco4/mutants/active_every_cycle.patch > $(ECO4_PROOFS)/active_every_cycle.log; \
		status=$$?; cat $(ECO4_PROOFS)/active_every_cycle.log; \
		test $$status -ne 0 && grep -q '^FAIL mutant proof: .* part outside the window, in cycle' \
		$(ECO4_PROOFS)/active_every_cycle.log
