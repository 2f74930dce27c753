# Own simulation checks: scan shift and four-state reset

CHECKS_SIM := build/checks_sim
SCAN_NETLIST ?= build/$(LEVEL)/6_final.v
SCAN_BLOCK_NETLIST ?= build/qm_slice/6_final.v
SCAN_SHIFT := python3 scripts/scan_shift.py --level $(LEVEL) --block-netlist $(SCAN_BLOCK_NETLIST)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad own-sim-checks own-sim-checks-bad

# every chain of the level's final netlist, the top's with the slice's inside
scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(CHECKS_SIM)/$(LEVEL)

# Chains 1 and 2 with one scan input swapped must both fail.
scan-shift-bad:
	@mkdir -p $(CHECKS_SIM)
	python3 tests/cases/scan_shift_swap.py $(SCAN_NETLIST) $(CHECKS_SIM)/$(LEVEL)_swap.v
	! $(SCAN_SHIFT) --netlist $(CHECKS_SIM)/$(LEVEL)_swap.v --work $(CHECKS_SIM)/$(LEVEL)_swap > $(CHECKS_SIM)/$(LEVEL)_swap.log
	grep -F 'FAIL  chain 1: in the netlist the path ends at scan_out[2]' $(CHECKS_SIM)/$(LEVEL)_swap.log
	grep -F 'FAIL  chain 2: in the netlist the path ends at scan_out[1]' $(CHECKS_SIM)/$(LEVEL)_swap.log

four-state:
	sh scripts/four_state.sh $(CHECKS_SIM)/four_state

# RTL copy whose ingress ready register has lost its reset
four-state-bad:
	rm -rf $(CHECKS_SIM)/four_state_bad
	mkdir -p $(CHECKS_SIM)/four_state_bad
	cp -r rtl $(CHECKS_SIM)/four_state_bad/rtl
	patch -s -p1 -d $(CHECKS_SIM)/four_state_bad < tests/cases/four_state_no_reset.patch
	! sh scripts/four_state.sh $(CHECKS_SIM)/four_state_bad $(CHECKS_SIM)/four_state_bad/rtl > $(CHECKS_SIM)/four_state_bad.log
	grep -F 'FAIL  ing0_req_ready[0] is x' $(CHECKS_SIM)/four_state_bad.log

own-sim-checks:
	$(MAKE) scan-shift LEVEL=qm_slice
	$(MAKE) scan-shift LEVEL=qm_top
	$(MAKE) four-state

own-sim-checks-bad:
	$(MAKE) scan-shift-bad LEVEL=qm_slice
	$(MAKE) scan-shift-bad LEVEL=qm_top
	$(MAKE) four-state-bad

# flat timing and targets

CHECKS_DIR := build/checks_sta
STA := sta -no_init -no_splash -exit
FLAT_TOP_VIEWS ?= build/qm_top/views
FLAT_SLICE_VIEWS ?= build/qm_slice/views
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SDC_func ?= constraints/qm_top.func.sdc
FLAT_SDC_shift ?= constraints/qm_top.shift.sdc
FLAT_THREADS ?= 4
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
TARGETS_SLICE_DB ?= build/qm_slice/6_final.odb
TARGETS_SYNTH_DB ?= build/qm_slice/2_2_scan.odb
TARGETS_TOP_DB ?= build/qm_top/6_final.odb
TARGETS_LATENCY_REPORT ?= $(CHECKS_DIR)/flat_timing_func_SS.txt
EARLY_SLICE_DB ?= build/qm_slice/4_cts.odb
EARLY_TOP_DB ?= build/qm_top/3_place.odb

# arguments: mode, corner, SDC files, report name
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_VIEWS=$(FLAT_TOP_VIEWS) FLAT_SLICE_VIEWS=$(FLAT_SLICE_VIEWS) \
  FLAT_SDC="$(3)" FLAT_THREADS=$(FLAT_THREADS) FLAT_REPORT=$(CHECKS_DIR)/$(4).txt FLAT_HOLD_TABLE=$(CHECKS_DIR)/$(4)_hold.tsv \
  $(STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/logs/$(4).log 2>&1
targets_session = TARGETS_SLICE_DB=$(TARGETS_SLICE_DB) TARGETS_SYNTH_DB=$(TARGETS_SYNTH_DB) TARGETS_TOP_DB=$(1) \
  TARGETS_LATENCY_REPORT=$(TARGETS_LATENCY_REPORT) $(OPENROAD) scripts/check_targets.tcl

flat_inputs = scripts/flat_timing.tcl $(FLAT_TOP_VIEWS)/qm_top.v $(FLAT_TOP_VIEWS)/qm_top.spef \
  $(FLAT_SLICE_VIEWS)/qm_slice.v $(FLAT_SLICE_VIEWS)/qm_slice.spef

.PHONY: flat-timing flat-timing-bad flat-timing-bad-clock flat-timing-bad-mode
.PHONY: flat-timing-early-views targets targets-bad own-sta-checks own-sta-checks-bad

# One sta session for each mode and corner, with that mode's constraints as
# sign-off reads them; make -j runs them side by side. A session is judged
# by its report's verdict line alone, so that the others still run when one
# fails, and a session that stops early leaves no report.
$(CHECKS_DIR)/flat_timing_func_%.txt: $(flat_inputs) $(FLAT_SDC_func)
	@mkdir -p $(CHECKS_DIR)/logs
	-$(call flat_session,func,$*,$(FLAT_SDC_func),flat_timing_func_$*)

$(CHECKS_DIR)/flat_timing_shift_%.txt: $(flat_inputs) $(FLAT_SDC_shift)
	@mkdir -p $(CHECKS_DIR)/logs
	-$(call flat_session,shift,$*,$(FLAT_SDC_shift),flat_timing_shift_$*)

# Every report must end in a pass, and the functional one at SS must hold
# the clk latencies.
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(CHECKS_DIR)/flat_timing_$(session).txt)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  report=$(CHECKS_DIR)/flat_timing_$$session.txt; \
	  grep -E '^(period|case analysis|setup|hold|crossing)' $$report 2>/dev/null | sed "s/^/$$session: /"; \
	  grep -E '^FAIL' $(CHECKS_DIR)/logs/flat_timing_$$session.log; \
	  verdict=$$(tail -n 1 $$report 2>/dev/null); \
	  echo "$$verdict" | grep -Eq '^flat timing, [a-z]+ at [A-Z]+: (pass|fail)$$' || { echo "FAIL  no verdict in $$report"; status=1; continue; }; \
	  echo "$$verdict"; \
	  echo "$$verdict" | grep -q ': pass$$' || status=1; \
	done; \
	grep -E '^(clk|cfg_clk) registers' $(TARGETS_LATENCY_REPORT) 2>/dev/null; \
	grep -Eq '^clk registers [0-9]+: mean latency' $(TARGETS_LATENCY_REPORT) 2>/dev/null || { echo "FAIL  no clk latency in $(TARGETS_LATENCY_REPORT)"; status=1; }; \
	exit $$status

# Both bad cases must fail: the functional constraints with 250 ps less of
# the clk period, on setup slack, and shift constraints whose scan_en has
# lost its case analysis, on the mode.
flat-timing-bad: flat-timing-bad-clock flat-timing-bad-mode

flat-timing-bad-clock:
	@mkdir -p $(CHECKS_DIR)/logs
	! FLAT_BASE_SDC=$(FLAT_SDC_func) $(call flat_session,func,SS,tests/cases/flat_timing_bad_clock.sdc,flat_timing_bad_clock)
	grep -E '^FAIL  setup slack -[0-9.]+ ps in func at SS$$' $(CHECKS_DIR)/logs/flat_timing_bad_clock.log

flat-timing-bad-mode:
	@mkdir -p $(CHECKS_DIR)/logs
	! FLAT_BASE_SDC=$(FLAT_SDC_shift) $(call flat_session,shift,FF,tests/cases/flat_timing_bad_shift.sdc,flat_timing_bad_mode)
	grep -E '^FAIL  scan_en at X in shift mode, held at 1 expected$$' $(CHECKS_DIR)/logs/flat_timing_bad_mode.log

# netlists and estimated SPEF of unrouted checkpoints, for a flat run before
# the routed views exist (make flat-timing FLAT_TOP_VIEWS=build/checks_sta/early
# FLAT_SLICE_VIEWS=build/checks_sta/early)
flat-timing-early-views:
	@mkdir -p $(CHECKS_DIR)/logs
	LEVEL=qm_slice EARLY_DB=$(EARLY_SLICE_DB) EARLY_VIEWS=$(CHECKS_DIR)/early $(OPENROAD) scripts/flat_timing_early_views.tcl > $(CHECKS_DIR)/logs/early_qm_slice.log 2>&1
	LEVEL=qm_top EARLY_DB=$(EARLY_TOP_DB) EARLY_VIEWS=$(CHECKS_DIR)/early $(OPENROAD) scripts/flat_timing_early_views.tcl > $(CHECKS_DIR)/logs/early_qm_top.log 2>&1

targets:
	@mkdir -p $(CHECKS_DIR)/logs
	$(call targets_session,$(TARGETS_TOP_DB))

# The channel row must pass on the top as built and fail once slice 0 is
# moved to leave a 15 um channel.
targets-bad:
	@mkdir -p $(CHECKS_DIR)/logs
	GOOD_DB=$(TARGETS_TOP_DB) BAD_DB=$(CHECKS_DIR)/targets_bad_channel.odb $(OPENROAD) tests/cases/targets_bad_channel.tcl > $(CHECKS_DIR)/logs/targets_bad_channel_db.log 2>&1
	-$(call targets_session,$(TARGETS_TOP_DB)) > $(CHECKS_DIR)/logs/targets_good.log 2>&1
	! $(call targets_session,$(CHECKS_DIR)/targets_bad_channel.odb) > $(CHECKS_DIR)/logs/targets_bad.log 2>&1
	grep -E '^channels between slices .* pass$$' $(CHECKS_DIR)/logs/targets_good.log
	grep -E '^channels between slices +at most 12.0 um +15\.00 um widest \(u_slice0 to u_slice1\).* FAIL$$' $(CHECKS_DIR)/logs/targets_bad.log

# Both checks run even when the first fails.
own-sta-checks:
	@status=0; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) targets || status=1; \
	exit $$status

own-sta-checks-bad:
	@status=0; \
	$(MAKE) flat-timing-bad || status=1; \
	$(MAKE) targets-bad || status=1; \
	exit $$status

# Equivalence proofs of the top's surviving mutants

MUTANT_PROOFS_DIR ?= build/checks_mutants
MUTANT_PROOF_SECONDS ?= 1200
MUTANT_PROOF_CASES := slot_cache_entry0 head_bank_write head_cache_reset
MUTANT_PROOFS_ABS = $(abspath $(MUTANT_PROOFS_DIR))

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-eco mutant-proofs-eco-bad

mutant-proofs:
	MUTANT_PROOF_SECONDS=$(MUTANT_PROOF_SECONDS) sh scripts/mutant_proofs.sh $(MUTANT_PROOFS_DIR) $(MUTANT_PROOF_CASES)

# ECO proofs in a folder whose rtl/ is the reserved-minimum revision's copy
# (make eco-rtl); arguments: work folder name, cases
mutant_proofs_eco = rm -rf $(MUTANT_PROOFS_ABS)/$(1)_root && mkdir -p $(MUTANT_PROOFS_ABS)/$(1)_root && \
  cp -r $(ECO_DIR)/rtl $(MUTANT_PROOFS_ABS)/$(1)_root/rtl && \
  ln -s $(CURDIR)/scripts $(CURDIR)/tests $(MUTANT_PROOFS_ABS)/$(1)_root/ && \
  cd $(MUTANT_PROOFS_ABS)/$(1)_root && \
  MUTANT_PROOF_SECONDS=$(MUTANT_PROOF_SECONDS) sh scripts/mutant_proofs.sh $(MUTANT_PROOFS_ABS)/$(1) $(2)

# The same proofs on the ECO's RTL. The lane scope reads qm_admission's new
# reserved_min as a free input shared by both designs.
mutant-proofs-eco: eco-rtl
	$(call mutant_proofs_eco,eco,$(MUTANT_PROOF_CASES))

# An ECO admission whose even lane ignores the reserved minimum changes the
# enqueue results, so its proof must find the difference.
mutant-proofs-eco-bad: eco-rtl
	@mkdir -p $(MUTANT_PROOFS_DIR)
	! ($(call mutant_proofs_eco,eco_bad,bad_reserved_min_ignored)) > $(MUTANT_PROOFS_DIR)/eco_bad.log
	grep -E '^FAIL  bad_reserved_min_ignored: not equivalent, outputs differ in cycle [0-9]+' $(MUTANT_PROOFS_DIR)/eco_bad.log

# A head cache whose entry 0 never hits changes the dequeue results, so its
# proof must find the difference. A head bank that writes odd queues' words
# to the even address below breaks the dequeue lemma, so that must fail.
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS_DIR)
	! MUTANT_PROOF_SECONDS=$(MUTANT_PROOF_SECONDS) sh scripts/mutant_proofs.sh $(MUTANT_PROOFS_DIR) bad_head_cache_entry0 bad_head_bank_address > $(MUTANT_PROOFS_DIR)/bad.log
	grep -E '^FAIL  bad_head_cache_entry0: not equivalent, outputs differ in cycle [0-9]+' $(MUTANT_PROOFS_DIR)/bad.log
	grep -E '^FAIL  bad_head_bank_address: dequeue lemma fails on gate in cycle [0-9]+' $(MUTANT_PROOFS_DIR)/bad.log

# DRC markers of the top that lie on the banks inside the slices

DRC_VIOLATIONS ?= build/signoff/qm_top/drc/violations.txt
DRC_SLICE_DEF ?= build/qm_slice/6_final.def

.PHONY: drc-nested-banks drc-nested-banks-bad bank-straps-bad own-drc-checks

# The top's deck sees the banks inside qm_slice without their pins, so the
# M4 landings of the slice's bank vias break M4.W.3 there and nowhere else.
drc-nested-banks:
	python3 scripts/drc_nested_banks.py --violations $(DRC_VIOLATIONS) --top-def build/qm_top/6_final.def \
	  --slice-def $(DRC_SLICE_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# a marker in the channel between slices 0 and 1 must fail
drc-nested-banks-bad:
	@mkdir -p build/checks_drc
	! python3 scripts/drc_nested_banks.py --violations tests/cases/drc_nested_banks_bad.txt --top-def build/qm_top/6_final.def \
	  --slice-def $(DRC_SLICE_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef > build/checks_drc/bad.log
	grep -F 'FAIL  1 markers of M4.W.3 lie outside the slices' build/checks_drc/bad.log

# one more bank via off the supply pins must stop the final stage's strap check
bank-straps-bad:
	@mkdir -p build/checks_drc
	! GOOD_DB=build/qm_slice/6_final.odb openroad -no_init -exit tests/cases/bank_straps_bad.tcl > build/checks_drc/bank_straps_bad.log 2>&1
	grep -F 'bank_pin_straps: 1 landings lie on no strap' build/checks_drc/bank_straps_bad.log

own-drc-checks: drc-nested-banks drc-nested-banks-bad bank-straps-bad
