# Impatiens-QM implementation flow
#
#   make synth LEVEL=qm_slice      netlist, build/LEVEL/1_synth.v
#   make floorplan                 scan flops, banks, grid and pins, 2_floorplan.odb
#   make place                     global and detailed placement, 3_place.odb
#   make report                    slow-corner timing of the placed design
#   make check-floorplan           floorplan and scan rules on the placed design
#
# A stage runs again only when the content of its inputs changes: each output
# keeps the SHA-1 of its inputs beside it, so file dates play no part.

LEVEL ?= qm_slice
BUILD_DIR ?= build/$(LEVEL)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CONFIG := flow/$(LEVEL)/config.tcl
SCRIPTS := flow/scripts
OPENROAD := openroad -no_init -exit
export LEVEL BUILD_DIR RTL_FILES

OPEN_INPUTS := $(SCRIPTS)/open.tcl $(CONFIG) constraints/$(LEVEL).func.sdc

# $(call stage,name,inputs,output,command)
define stage
	@mkdir -p $(BUILD_DIR)/logs
	@sum=$$(sha1sum $(2) | sha1sum | cut -c1-40); \
	if [ -f $(3) ] && [ "$$(cat $(3).sha1 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): unchanged"; \
	else \
	  echo "$(1)"; \
	  rm -f $(3).sha1; \
	  $(4) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	  echo $$sum > $(3).sha1; \
	fi
endef

.PHONY: synth floorplan place report check-floorplan image clean

synth:
	$(call stage,1_synth,$(RTL_FILES) $(SCRIPTS)/synth.tcl $(CONFIG),$(BUILD_DIR)/1_synth.v,yosys -c $(SCRIPTS)/synth.tcl)

floorplan: synth
	$(call stage,2_1_floorplan,$(BUILD_DIR)/1_synth.v $(SCRIPTS)/floorplan.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_1_floorplan.odb,$(OPENROAD) $(SCRIPTS)/floorplan.tcl)
	$(call stage,2_2_scan,$(BUILD_DIR)/2_1_floorplan.odb $(SCRIPTS)/scan_insert.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_2_scan.odb,$(OPENROAD) $(SCRIPTS)/scan_insert.tcl)
	$(call stage,2_3_macros,$(BUILD_DIR)/2_2_scan.odb $(SCRIPTS)/macro_place.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_3_macros.odb,$(OPENROAD) $(SCRIPTS)/macro_place.tcl)
	$(call stage,2_4_pdn,$(BUILD_DIR)/2_3_macros.odb $(SCRIPTS)/pdn.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_4_pdn.odb,$(OPENROAD) $(SCRIPTS)/pdn.tcl)
	$(call stage,2_5_pins,$(BUILD_DIR)/2_4_pdn.odb $(SCRIPTS)/pin_place.tcl $(OPEN_INPUTS),$(BUILD_DIR)/2_floorplan.odb,$(OPENROAD) $(SCRIPTS)/pin_place.tcl)

place: floorplan
	$(call stage,3_1_global_place,$(BUILD_DIR)/2_floorplan.odb $(SCRIPTS)/global_place.tcl $(OPEN_INPUTS),$(BUILD_DIR)/3_1_global_place.odb,$(OPENROAD) $(SCRIPTS)/global_place.tcl)
	$(call stage,3_2_scan_stitch,$(BUILD_DIR)/3_1_global_place.odb $(SCRIPTS)/scan_stitch.tcl $(OPEN_INPUTS),$(BUILD_DIR)/3_2_scan_stitch.odb,$(OPENROAD) $(SCRIPTS)/scan_stitch.tcl)
	$(call stage,3_3_repair,$(BUILD_DIR)/3_2_scan_stitch.odb $(SCRIPTS)/repair.tcl $(OPEN_INPUTS),$(BUILD_DIR)/3_3_repair.odb,$(OPENROAD) $(SCRIPTS)/repair.tcl)
	$(call stage,3_4_detail_place,$(BUILD_DIR)/3_3_repair.odb $(SCRIPTS)/detail_place.tcl $(OPEN_INPUTS),$(BUILD_DIR)/3_place.odb,$(OPENROAD) $(SCRIPTS)/detail_place.tcl)

report: place
	$(call stage,3_report,$(BUILD_DIR)/3_place.odb $(SCRIPTS)/report.tcl $(OPEN_INPUTS),$(BUILD_DIR)/reports/3_place.txt,$(OPENROAD) $(SCRIPTS)/report.tcl)
	@grep -E "^(worst|tns|cells|Vt|utilization)" $(BUILD_DIR)/reports/3_place.txt

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl $(BUILD_DIR)/3_place.odb $(CONFIG)

clean:
	rm -rf $(BUILD_DIR)

-include model/model.mk
