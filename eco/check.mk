# ECO change check: the patched slice against the base final database

ECO_CHECK_BASE_DB ?= build/qm_slice/6_final.odb
ECO_CHECK_DIR ?= build/qm_slice_eco
ECO_CHECK_DB ?= $(ECO_CHECK_DIR)/6_final.odb
ECO_CHECK_LOGS := $(ECO_CHECK_DIR)/logs

.PHONY: check-eco check-eco-bad

check-eco:
	@mkdir -p $(ECO_CHECK_LOGS)
	ECO_BASE_DB=$(ECO_CHECK_BASE_DB) ECO_DB=$(ECO_CHECK_DB) $(OPENROAD) scripts/check_eco.tcl > $(ECO_CHECK_LOGS)/check_eco.log 2>&1; \
	  status=$$?; cat $(ECO_CHECK_LOGS)/check_eco.log; exit $$status

# A clock leaf buffer moved by one site and 251 spare buffers in filler
# gaps must fail both the cell limit and the frozen clock tree.
check-eco-bad:
	@mkdir -p $(ECO_CHECK_LOGS)
	GOOD_DB=$(ECO_CHECK_BASE_DB) CHECK_DB=$(ECO_CHECK_DIR)/bad_moves.odb $(OPENROAD) tests/cases/eco_bad_moves.tcl > $(ECO_CHECK_LOGS)/eco_bad_moves.log 2>&1
	! ECO_BASE_DB=$(ECO_CHECK_BASE_DB) ECO_DB=$(ECO_CHECK_DIR)/bad_moves.odb $(OPENROAD) scripts/check_eco.tcl > $(ECO_CHECK_LOGS)/check_eco_bad.log 2>&1
	grep -F 'FAIL  cells added or moved: 252 of at most 250' $(ECO_CHECK_LOGS)/check_eco_bad.log
	grep -F 'FAIL  clock tree cells: 0 added, 0 removed, 1 moved' $(ECO_CHECK_LOGS)/check_eco_bad.log
