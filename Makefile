# Impatiens-QM implementation flow (make place LEVEL=qm_slice, and so on)

LEVEL ?= qm_slice
# A level is a module with settings of its own. The 2,048-page derivative's
# levels (qm_slice_p2048, qm_top_p2048) build the same modules as qm_slice
# and qm_top, and the derivative's top reads its own slice.
MODULE := $(patsubst %_p2048,%,$(LEVEL))
VARIANT := $(patsubst $(MODULE)%,%,$(LEVEL))
SLICE_DIR := build/qm_slice$(VARIANT)
# Set from LEVEL every time, so that a nested make for another level does not
# inherit the exported folder of its parent.
BUILD_DIR := build/$(LEVEL)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CONFIG := flow/$(LEVEL)/config.tcl
# A derivative's settings start from its module's own.
CONFIGS := $(sort flow/$(MODULE)/config.tcl $(CONFIG))
SCRIPTS := flow/scripts
OPENROAD := openroad -no_init -exit
IMAGE_RESOLUTION ?= 0.2
export LEVEL BUILD_DIR RTL_FILES

OPEN_INPUTS := $(SCRIPTS)/open.tcl constraints/$(MODULE).func.sdc

# The slices stand as hard blocks in the top, read from their own views.
ifeq ($(MODULE),qm_top)
MACRO_SCRIPT := slice_row.tcl
CTS_SCRIPT := clock_trunk.tcl
ECO_INPUTS := $(SCRIPTS)/clock_trim.tcl
REPAIR_INPUTS := $(SCRIPTS)/long_wires.tcl
REPAIR_COMMAND := $(OPENROAD) $(SCRIPTS)/repair.tcl && $(OPENROAD) $(SCRIPTS)/long_wires.tcl
HOLD_INPUTS := $(SLICE_DIR)/views/qm_slice_typical.lib $(SLICE_DIR)/views/qm_slice_fast.lib \
  $(SCRIPTS)/slew_eco.tcl $(SCRIPTS)/slew_eco_extract.tcl
# The routed result is checked for slew once more, and routed again in a
# folder of its own if that added buffers.
SLEW_COMMAND := && $(OPENROAD) $(SCRIPTS)/slew_eco.tcl \
  && { [ ! -f $(BUILD_DIR)/slew/5_4_hold_grt.odb ] || { BUILD_DIR=$(BUILD_DIR)/slew $(OPENROAD) $(SCRIPTS)/hold_eco_route.tcl \
  && cp $(BUILD_DIR)/slew/5_4_hold.odb $(BUILD_DIR)/5_4_hold.odb; }; }
OPEN_INPUTS += $(SLICE_DIR)/views/qm_slice.lef $(SLICE_DIR)/views/qm_slice_slow.lib
FINAL_INPUTS := $(SLICE_DIR)/6_final.gds
# The last timing stage on the routed database: extracted and timed at every
# corner once more, with hold buffers and stronger cells where it is still
# short, routed again in a folder of its own if it changed a cell.
TIMING_STAGE := 5_5_timing
FINAL_DB := $(BUILD_DIR)/5_5_timing.odb
TIMING_COMMAND := $(OPENROAD) $(SCRIPTS)/timing_eco.tcl \
  && if [ -f $(BUILD_DIR)/timing/5_4_hold_grt.odb ]; then BUILD_DIR=$(BUILD_DIR)/timing $(OPENROAD) $(SCRIPTS)/hold_eco_route.tcl \
  && cp $(BUILD_DIR)/timing/5_4_hold.odb $(BUILD_DIR)/5_5_timing.odb; else cp $(BUILD_DIR)/5_4_hold.odb $(BUILD_DIR)/5_5_timing.odb; fi
else
MACRO_SCRIPT := macro_place.tcl
CTS_SCRIPT := cts.tcl
CTS_INPUTS := $(SCRIPTS)/scan_reorder.tcl
REPAIR_INPUTS :=
REPAIR_COMMAND := $(OPENROAD) $(SCRIPTS)/repair.tcl
HOLD_INPUTS :=
SLEW_COMMAND :=
FINAL_INPUTS :=
TIMING_STAGE :=
FINAL_DB := $(BUILD_DIR)/5_4_hold.odb
endif

# A stage reads only the design section of the settings and its own ones.
settings = awk -v keep="design $(1)" 'BEGIN { split(keep, names, " "); for (i in names) wanted[names[i]] = 1 } /^\# [a-z]+$$/ { on = ($$2 in wanted) } on' $(CONFIGS)

# A stage runs again only when the content of its inputs changes. Each
# output keeps the SHA-1 of its inputs beside it, so file dates play no part.
# Stages run with QM_FLOW set, under which the top's SDC leaves the scan
# controls free so that shift paths also get hold repair. Nothing else gets
# it: sign-off and our own checks read the SDC with the scan controls held.
# $(call stage,name,inputs,output,command,sections)
define stage
	@mkdir -p $(BUILD_DIR)/logs
	@sum=$$( { sha1sum $(2); $(call settings,$(5)); } | sha1sum | cut -c1-40); \
	if [ -f $(3) ] && [ "$$(cat $(3).sha1 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): unchanged"; \
	else \
	  echo "$(1)"; \
	  rm -f $(3).sha1; \
	  export QM_FLOW=1; \
	  $(4) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	  echo $$sum > $(3).sha1; \
	fi
endef

.PHONY: synth floorplan place cts route final clock-report route-report report views image-routed check-setup check-floorplan check-floorplan-bad image ci ci-slice-function ci-top-function ci-slice-eco-function ci-top-eco-function ci-slice-p2048-function ci-top-p2048-function ci-p2048-early ci-flow signoff signoff-slice signoff-top signoff-slice-eco signoff-top-eco own-checks own-checks-eco own-checks-eco-main own-drc-checks-eco clean

synth:
	$(call stage,1_synth,$(RTL_FILES) $(SCRIPTS)/synth.tcl,$(BUILD_DIR)/1_synth.v,yosys -c $(SCRIPTS)/synth.tcl,synthesis)

floorplan: synth
	$(call stage,2_1_floorplan,$(BUILD_DIR)/1_synth.v $(SCRIPTS)/floorplan.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_1_floorplan.odb,$(OPENROAD) $(SCRIPTS)/floorplan.tcl,floorplan)
	$(call stage,2_2_scan,$(BUILD_DIR)/2_1_floorplan.odb $(SCRIPTS)/scan_insert.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_2_scan.odb,$(OPENROAD) $(SCRIPTS)/scan_insert.tcl,scan)
	$(call stage,2_3_macros,$(BUILD_DIR)/2_2_scan.odb $(SCRIPTS)/$(MACRO_SCRIPT) $(OPEN_INPUTS),$(BUILD_DIR)/2_3_macros.odb,$(OPENROAD) $(SCRIPTS)/$(MACRO_SCRIPT),macros)
	$(call stage,2_4_pdn,$(BUILD_DIR)/2_3_macros.odb $(SCRIPTS)/pdn.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_4_pdn.odb,$(OPENROAD) $(SCRIPTS)/pdn.tcl,macros grid)
	$(call stage,2_5_pins,$(BUILD_DIR)/2_4_pdn.odb $(SCRIPTS)/pin_place.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_floorplan.odb,$(OPENROAD) $(SCRIPTS)/pin_place.tcl,pins placement)

place: floorplan
	$(call stage,3_1_global_place,$(BUILD_DIR)/2_floorplan.odb $(SCRIPTS)/global_place.tcl $(OPEN_INPUTS),$(BUILD_DIR)/3_1_global_place.odb,$(OPENROAD) $(SCRIPTS)/global_place.tcl,placement)
	$(call stage,3_2_scan_stitch,$(BUILD_DIR)/3_1_global_place.odb $(SCRIPTS)/scan_stitch.tcl $(OPEN_INPUTS),$(BUILD_DIR)/3_2_scan_stitch.odb,$(OPENROAD) $(SCRIPTS)/scan_stitch.tcl,scan)
	$(call stage,3_3_repair,$(BUILD_DIR)/3_2_scan_stitch.odb $(SCRIPTS)/repair.tcl $(REPAIR_INPUTS) $(OPEN_INPUTS),$(BUILD_DIR)/3_3_repair.odb,{ $(REPAIR_COMMAND); },placement)
	$(call stage,3_4_detail_place,$(BUILD_DIR)/3_3_repair.odb $(SCRIPTS)/detail_place.tcl $(OPEN_INPUTS),$(BUILD_DIR)/3_place.odb,$(OPENROAD) $(SCRIPTS)/detail_place.tcl,placement)

cts: place
	$(call stage,4_1_cts,$(BUILD_DIR)/3_place.odb $(SCRIPTS)/$(CTS_SCRIPT) $(CTS_INPUTS) $(OPEN_INPUTS),$(BUILD_DIR)/4_1_cts.odb,$(OPENROAD) $(SCRIPTS)/$(CTS_SCRIPT),placement cts)
	$(call stage,4_2_hold,$(BUILD_DIR)/4_1_cts.odb $(SCRIPTS)/hold_repair.tcl $(OPEN_INPUTS),$(BUILD_DIR)/4_cts.odb,$(OPENROAD) $(SCRIPTS)/hold_repair.tcl,placement cts hold)

route: cts
	$(call stage,5_1_grt,$(BUILD_DIR)/4_cts.odb $(SCRIPTS)/global_route.tcl $(OPEN_INPUTS),$(BUILD_DIR)/5_1_grt.odb,$(OPENROAD) $(SCRIPTS)/global_route.tcl,placement cts hold routing)
	$(call stage,5_2_route,$(BUILD_DIR)/5_1_grt.odb $(SCRIPTS)/detail_route.tcl $(OPEN_INPUTS),$(BUILD_DIR)/5_route.odb,$(OPENROAD) $(SCRIPTS)/detail_route.tcl,placement cts hold routing)
	$(call stage,5_3_eco,$(BUILD_DIR)/5_route.odb $(SCRIPTS)/route_eco.tcl $(SCRIPTS)/route_eco_apply.tcl $(SCRIPTS)/extract.tcl $(ECO_INPUTS) $(OPEN_INPUTS),$(BUILD_DIR)/5_3_eco.odb,$(OPENROAD) $(SCRIPTS)/route_eco.tcl,placement cts hold routing)
	$(call stage,5_4_hold,$(BUILD_DIR)/5_3_eco.odb $(SCRIPTS)/hold_eco.tcl $(SCRIPTS)/hold_eco_extract.tcl $(SCRIPTS)/hold_eco_route.tcl $(SCRIPTS)/extract.tcl $(HOLD_INPUTS) $(OPEN_INPUTS),$(BUILD_DIR)/5_4_hold.odb,{ $(OPENROAD) $(SCRIPTS)/hold_eco.tcl && $(OPENROAD) $(SCRIPTS)/hold_eco_route.tcl $(SLEW_COMMAND); },placement cts hold routing eco)
ifneq ($(TIMING_STAGE),)
	$(call stage,5_5_timing,$(BUILD_DIR)/5_4_hold.odb $(SCRIPTS)/timing_eco.tcl $(SCRIPTS)/timing_eco_extract.tcl $(SCRIPTS)/hold_eco_route.tcl $(SCRIPTS)/extract.tcl $(HOLD_INPUTS) $(OPEN_INPUTS),$(BUILD_DIR)/5_5_timing.odb,{ $(TIMING_COMMAND); },placement cts hold routing eco)
endif

final: route
	$(call stage,6_final,$(FINAL_DB) $(SCRIPTS)/final.tcl $(SCRIPTS)/bank_straps.tcl $(SCRIPTS)/stream_gds.py $(FINAL_INPUTS) $(OPEN_INPUTS),$(BUILD_DIR)/6_final.gds,FINAL_CHECKPOINT=$(FINAL_DB) $(OPENROAD) $(SCRIPTS)/final.tcl,final)

# clock latency, skew and slack after the tree, slow and fast corners in
# sessions of their own
clock-report: cts
	$(call stage,4_cts_report_SS,$(BUILD_DIR)/4_cts.odb $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/reports/4_cts_SS.txt,STAGE=4_cts CORNER=SS $(OPENROAD) $(SCRIPTS)/clock_report.tcl,placement cts)
	$(call stage,4_cts_report_FF,$(BUILD_DIR)/4_cts.odb $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/reports/4_cts_FF.txt,STAGE=4_cts CORNER=FF $(OPENROAD) $(SCRIPTS)/clock_report.tcl,placement cts)
	@grep -E "^(clk|cfg_clk|worst|tns)" $(BUILD_DIR)/reports/4_cts_SS.txt $(BUILD_DIR)/reports/4_cts_FF.txt

route-report: route
	$(call stage,5_route_report_SS,$(BUILD_DIR)/5_route.odb $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/reports/5_route_SS.txt,STAGE=5_route CORNER=SS $(OPENROAD) $(SCRIPTS)/clock_report.tcl,placement cts)
	$(call stage,5_route_report_FF,$(BUILD_DIR)/5_route.odb $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/reports/5_route_FF.txt,STAGE=5_route CORNER=FF $(OPENROAD) $(SCRIPTS)/clock_report.tcl,placement cts)
	@grep -E "^(clk|cfg_clk|worst|tns)" $(BUILD_DIR)/reports/5_route_SS.txt $(BUILD_DIR)/reports/5_route_FF.txt

report: place
	$(call stage,3_report,$(BUILD_DIR)/3_place.odb $(SCRIPTS)/report.tcl $(OPEN_INPUTS),$(BUILD_DIR)/reports/3_place.txt,$(OPENROAD) $(SCRIPTS)/report.tcl,placement)
	@grep -E "^(worst|tns|cells|Vt|utilization)" $(BUILD_DIR)/reports/3_place.txt

image: place
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) $(OPENROAD) $(SCRIPTS)/save_image.tcl
	convert runs/$(LEVEL)_placed.png -colors 16 -strip PNG8:runs/$(LEVEL)_placed.png

image-routed: final
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) $(OPENROAD) $(SCRIPTS)/route_image.tcl
	convert runs/$(LEVEL)_routed.png -colors 16 -strip PNG8:runs/$(LEVEL)_routed.png

check-floorplan: place
	CHECK_DB=$(BUILD_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must also reject a known bad floorplan, for the right reason.
check-floorplan-bad: place
	GOOD_DB=$(BUILD_DIR)/3_place.odb CHECK_DB=$(BUILD_DIR)/bad_bank.odb $(OPENROAD) tests/cases/floorplan_bad_bank.tcl
	! CHECK_DB=$(BUILD_DIR)/bad_bank.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_bad.log
	grep -F 'FAIL  orientation lanes\[0\].u_page_table.u_bank0' $(BUILD_DIR)/logs/check_floorplan_bad.log

# Placed-design checks: constraints, endpoints, macros and supply pins.
check-setup: place
	CHECK_DB=$(BUILD_DIR)/3_place.odb $(OPENROAD) $(SCRIPTS)/check_setup.tcl

# Continuous integration, in lanes side by side: the sources, bench and
# mutants of each level, for release 1.0, the reserved-minimum revision and
# the 2,048-page derivative, the slice through placement with its checks,
# and the early sign-off runs of every level.
ci:
	$(MAKE) -j 8 ci-slice-function ci-top-function ci-flow ci-slice-eco-function ci-top-eco-function \
	  ci-slice-p2048-function ci-top-p2048-function ci-p2048-early

ci-slice-function:
	signoff run signoff/qm_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/qm_slice

ci-top-function:
	signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/qm_top

# The reserved-minimum revision, from the patched copy of the RTL
ci-slice-eco-function: eco-rtl
	signoff run signoff/qm_slice_eco.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/qm_slice_eco

ci-top-eco-function: eco-rtl
	signoff run signoff/qm_top_eco.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/qm_top_eco

# The 2,048-page derivative, from the same sources with QM_PAGES defined
ci-slice-p2048-function:
	signoff run signoff/qm_slice_p2048.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/qm_slice_p2048

ci-top-p2048-function:
	signoff run signoff/qm_top_p2048.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/qm_top_p2048

# CI does not place the derivative, so its early runs read the netlists.
ci-p2048-early:
	$(MAKE) synth LEVEL=qm_slice_p2048
	signoff run signoff/qm_slice_p2048.toml --early build/qm_slice_p2048/1_synth.v -j 4 --out build/ci/qm_slice_p2048.early
	$(MAKE) synth LEVEL=qm_top_p2048
	signoff run signoff/qm_top_p2048.toml --early build/qm_top_p2048/1_synth.v -j 4 --out build/ci/qm_top_p2048.early

ci-flow:
	$(MAKE) place check-setup check-floorplan check-floorplan-bad LEVEL=qm_slice
	signoff run signoff/qm_slice.toml --early build/qm_slice/3_place.odb -j 4 --out build/ci/qm_slice.early
	$(MAKE) synth LEVEL=qm_top
	signoff run signoff/qm_top.toml --early build/qm_top/1_synth.v -j 4 --out build/ci/qm_top.early

# Hand-off views of the routed block: netlist, SPEF, SDC, abstract and a
# timing view for each corner, one corner a session
views: final
	$(call stage,7_views_slow,$(BUILD_DIR)/6_final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/views/$(LEVEL)_slow.lib,CORNER=SS $(OPENROAD) $(SCRIPTS)/views.tcl,grid views)
	$(call stage,7_views_typical,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(LEVEL).spef $(SCRIPTS)/views.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/views/$(LEVEL)_typical.lib,CORNER=TT $(OPENROAD) $(SCRIPTS)/views.tcl,grid views)
	$(call stage,7_views_fast,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(LEVEL).spef $(SCRIPTS)/views.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/views/$(LEVEL)_fast.lib,CORNER=FF $(OPENROAD) $(SCRIPTS)/views.tcl,grid views)

# Every level rebuilt to GDS and its views, the sign-off command on each,
# and the project's own checks, outside CI. A part starts as soon as what it
# reads exists, so the slices' sign-off runs beside the top's build and both
# tops' sign-off runs side by side. Parts off the longest path (slice, top
# build, top sign-off) run at lower priority. The own checks run one session
# at a time, because a flat timing session takes 11 GB beside two top runs.
# Every part runs even when another one fails, and each leaves its exit
# status in build/signoff_parts; the target fails if any part failed or did
# not run.
SIGNOFF_PARTS := build/signoff_parts
SIGNOFF_RESULTS := slice top slice-eco top-eco own own-eco own-drc own-drc-eco
SIDE := nice -n 5

# $(call run_parts,folder,target,results) runs the parts under a target and
# lists their results
define run_parts
	@rm -rf $(1) && mkdir -p $(1)
	@date -u +"start %F %T" > $(1)/times
	-$(MAKE) -k -j 8 --no-print-directory $(2) SIGNOFF_PARTS=$(1)
	@date -u +"end %F %T" >> $(1)/times
	@status=0; \
	for part in $(3); do \
	  result=$$(cat $(1)/$$part 2>/dev/null || echo "not run"); \
	  printf '%-12s %s\n' "$$part" "$$result"; \
	  [ "$$result" = "exit 0" ] || status=1; \
	done; \
	cat $(1)/times; \
	exit $$status
endef

signoff:
	$(call run_parts,$(SIGNOFF_PARTS),signoff-parts,$(SIGNOFF_RESULTS))

# $(call part,name,command) runs a command and keeps its exit status
part = { $(2); echo "exit $$?" > $(SIGNOFF_PARTS)/$(1); date -u +"$(1) %F %T" >> $(SIGNOFF_PARTS)/times; }

.PHONY: signoff-parts signoff-build-slice signoff-build-top signoff-build-slice-eco signoff-build-top-eco
.PHONY: signoff-run-slice signoff-run-top signoff-run-slice-eco signoff-run-top-eco
.PHONY: signoff-own signoff-own-eco signoff-own-drc signoff-own-drc-eco

signoff-parts: signoff-run-slice signoff-run-top signoff-run-slice-eco signoff-run-top-eco \
  signoff-own signoff-own-eco signoff-own-drc signoff-own-drc-eco

signoff-build-slice:
	$(MAKE) views LEVEL=qm_slice

signoff-build-top: signoff-build-slice
	$(MAKE) views LEVEL=qm_top

signoff-build-slice-eco: signoff-build-slice
	$(SIDE) $(MAKE) eco-layout
	$(SIDE) $(MAKE) eco-rtl
	$(SIDE) $(MAKE) --no-print-directory eco-synth-slice LEVEL=qm_slice BUILD_DIR=$(ECO_SLICE)
	$(SIDE) $(MAKE) eco-views

signoff-build-top-eco: signoff-build-top signoff-build-slice-eco
	$(MAKE) eco-synth eco-top

signoff-run-slice: signoff-build-slice
	@$(call part,slice,$(SIDE) $(MAKE) signoff-slice)

signoff-run-slice-eco: signoff-build-slice-eco
	@$(call part,slice-eco,$(SIDE) $(MAKE) signoff-slice-eco)

# The top's runs read their slice's report.
signoff-run-top: signoff-build-top signoff-run-slice
	@$(call part,top,$(MAKE) signoff-top)

signoff-run-top-eco: signoff-build-top-eco signoff-run-slice-eco
	@$(call part,top-eco,$(MAKE) signoff-top-eco)

signoff-own: signoff-build-top
	@$(call part,own,$(SIDE) $(MAKE) -j 1 -k own-sim-checks own-sim-checks-bad own-sta-checks own-sta-checks-bad)

signoff-own-eco: signoff-own signoff-build-top-eco
	@$(call part,own-eco,$(SIDE) $(MAKE) -j 1 own-checks-eco-main)

# The nested-bank DRC check reads the top's DRC markers.
signoff-own-drc: signoff-run-top
	@$(call part,own-drc,$(MAKE) -j 1 own-drc-checks)

signoff-own-drc-eco: signoff-run-top-eco signoff-own-drc
	@$(call part,own-drc-eco,$(MAKE) -j 1 own-drc-checks-eco)

signoff-slice:
	signoff run signoff/qm_slice.toml -j 6

signoff-top:
	signoff run signoff/qm_top.toml -j 6

signoff-slice-eco:
	signoff run signoff/qm_slice_eco.toml -j 6

signoff-top-eco:
	signoff run signoff/qm_top_eco.toml -j 6

# The 2,048-page derivative, in the same way: the slice's sign-off beside
# the top's build, the top's once the slice's report exists
.PHONY: signoff-p2048 signoff-p2048-parts signoff-build-slice-p2048 signoff-build-top-p2048
.PHONY: signoff-run-slice-p2048 signoff-run-top-p2048 handoff-p2048

signoff-p2048:
	$(call run_parts,build/signoff_parts_p2048,signoff-p2048-parts,slice-p2048 top-p2048)

signoff-p2048-parts: signoff-run-slice-p2048 signoff-run-top-p2048

signoff-build-slice-p2048:
	$(MAKE) views LEVEL=qm_slice_p2048

signoff-build-top-p2048: signoff-build-slice-p2048
	$(MAKE) views LEVEL=qm_top_p2048

signoff-run-slice-p2048: signoff-build-slice-p2048
	@$(call part,slice-p2048,$(SIDE) signoff run signoff/qm_slice_p2048.toml -j 6)

signoff-run-top-p2048: signoff-build-top-p2048 signoff-run-slice-p2048
	@$(call part,top-p2048,signoff run signoff/qm_top_p2048.toml -j 6)

own-checks: own-sim-checks own-sim-checks-bad own-sta-checks own-sta-checks-bad own-drc-checks

# The same checks on the reserved-minimum revision, and its change report
own-checks-eco: own-checks-eco-main own-drc-checks-eco

own-checks-eco-main:
	@status=0; \
	$(MAKE) scan-shift LEVEL=qm_slice SCAN_NETLIST=build/qm_slice_eco/6_final.v CHECKS_SIM=build/checks_sim_eco || status=1; \
	$(MAKE) scan-shift LEVEL=qm_top SCAN_BLOCK_NETLIST=build/qm_slice_eco/6_final.v CHECKS_SIM=build/checks_sim_eco || status=1; \
	$(MAKE) flat-timing FLAT_SLICE_VIEWS=build/qm_slice_eco/views CHECKS_DIR=build/checks_sta_eco || status=1; \
	$(MAKE) targets TARGETS_SLICE_DB=build/qm_slice_eco/6_final.odb TARGETS_TOP_DB=build/qm_top_eco/6_final.odb CHECKS_DIR=build/checks_sta_eco || status=1; \
	$(MAKE) eco-rtl && sh scripts/four_state.sh build/checks_sim_eco/four_state build/eco/rtl || status=1; \
	$(MAKE) check-eco check-eco-bad || status=1; \
	exit $$status

own-drc-checks-eco:
	$(MAKE) drc-nested-banks DRC_VIOLATIONS=build/signoff/qm_top_eco/drc/violations.txt DRC_SLICE_DEF=build/qm_slice_eco/6_final.def

clean:
	rm -rf $(BUILD_DIR)

-include model/model.mk
-include scripts/checks.mk
include eco/eco.mk
include eco/check.mk
include eco/views.mk
