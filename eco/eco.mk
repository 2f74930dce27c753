# Reserved-minimum ECO: the base RTL with eco/reserved_min.patch applied, in build/eco/rtl

ECO_DIR := build/eco
ECO_PATCH := eco/reserved_min.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.v rtl/macros/*.v))

.PHONY: eco-rtl

# The copy is made again whenever the base RTL or the patch changes. A hunk
# that needs fuzz or fails leaves no copy behind, so a stale one is never used.
eco-rtl:
	@mkdir -p $(ECO_DIR)
	@sum=$$(sha1sum $(ECO_SOURCES) $(ECO_PATCH) | sha1sum | cut -c1-40); \
	if [ -d $(ECO_DIR)/rtl ] && [ "$$(cat $(ECO_DIR)/rtl.sha1 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco-rtl: unchanged"; \
	else \
	  echo "eco-rtl"; \
	  rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/rtl.sha1; \
	  cp -r rtl $(ECO_DIR)/rtl; \
	  patch -p1 -d $(ECO_DIR) --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < $(ECO_PATCH) \
	    || { rm -rf $(ECO_DIR)/rtl; echo "eco-rtl: $(ECO_PATCH) does not apply to rtl/"; exit 1; }; \
	  echo $$sum > $(ECO_DIR)/rtl.sha1; \
	fi

# The ECO's layout: patch cells synthesized from eco/reserved_min_cells.v,
# applied to a copy of the base slice's final database, then the routed hold
# stage's detailed route and the final stage, in build/qm_slice_eco
ECO_BUILD := build/qm_slice_eco

.PHONY: eco-layout eco-layout-stages

eco-layout: eco-rtl
	$(MAKE) final LEVEL=qm_slice
	$(MAKE) eco-layout-stages LEVEL=qm_slice BUILD_DIR=$(ECO_BUILD)

eco-layout-stages:
	$(call stage,8_1_eco_cells,eco/reserved_min_cells.v eco/reserved_min_cells.tcl,$(BUILD_DIR)/reserved_min_cells.v,yosys -c eco/reserved_min_cells.tcl,synthesis)
	$(call stage,8_2_eco_place,build/qm_slice/6_final.odb $(BUILD_DIR)/reserved_min_cells.v eco/reserved_min.tcl $(OPEN_INPUTS),$(BUILD_DIR)/5_4_hold_grt.odb,ECO_BASE_DB=build/qm_slice/6_final.odb $(OPENROAD) eco/reserved_min.tcl,placement routing)
	$(call stage,8_3_eco_route,$(BUILD_DIR)/5_4_hold_grt.odb $(SCRIPTS)/hold_eco_route.tcl $(OPEN_INPUTS),$(BUILD_DIR)/5_4_hold.odb,$(OPENROAD) $(SCRIPTS)/hold_eco_route.tcl,routing eco)
	$(call stage,8_4_eco_final,$(BUILD_DIR)/5_4_hold.odb $(SCRIPTS)/final.tcl $(SCRIPTS)/bank_straps.tcl $(SCRIPTS)/stream_gds.py $(OPEN_INPUTS),$(BUILD_DIR)/6_final.gds,$(OPENROAD) $(SCRIPTS)/final.tcl,final)
