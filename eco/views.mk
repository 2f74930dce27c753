# Synthesis, views and top of the reserved-minimum revision, and the hand-off of both revisions

ECO_SLICE := build/qm_slice_eco
ECO_TOP := build/qm_top_eco
HANDOFF := build/handoff
ASAP7 := $(FLOW_HOME)/platforms/asap7
ECO_RTL_FILES = $(sort $(wildcard $(ECO_DIR)/rtl/*.v))

.PHONY: eco-synth eco-synth-slice eco-synth-top eco-views eco-slice-views eco-top eco-top-final handoff

# Each ECO level runs in a make session of its own with LEVEL and BUILD_DIR
# given. The stage macro then stamps and logs into the ECO folders, the
# wildcard sees the patched copy, and no base stage is a prerequisite.
eco-synth: eco-rtl
	$(MAKE) --no-print-directory eco-synth-slice LEVEL=qm_slice BUILD_DIR=$(ECO_SLICE)
	$(MAKE) --no-print-directory eco-synth-top LEVEL=qm_top BUILD_DIR=$(ECO_TOP)

eco-synth-slice:
	$(call stage,1_synth,$(ECO_RTL_FILES) $(SCRIPTS)/synth.tcl,$(BUILD_DIR)/1_synth.v,RTL_FILES="$(ECO_RTL_FILES)" yosys -c $(SCRIPTS)/synth.tcl,synthesis)

# The top's netlist is copied, not synthesized again. Its synthesis keeps
# qm_slice a black box (hard_blocks) and the patch changes only modules
# inside the slice, so build/eco/rtl gives the top the same logic. The top's
# layout is frozen at the base one, and the copy keeps the netlist that this
# layout was built from.
eco-synth-top:
	$(call stage,1_synth,build/qm_top/1_synth.v,$(BUILD_DIR)/1_synth.v,cp build/qm_top/1_synth.v $(BUILD_DIR)/1_synth.v,synthesis)

# ECO slice views from the patched database, one corner a session
eco-views:
	$(MAKE) --no-print-directory eco-slice-views LEVEL=qm_slice BUILD_DIR=$(ECO_SLICE)

eco-slice-views:
	$(call stage,7_views_slow,$(BUILD_DIR)/6_final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/views/$(LEVEL)_slow.lib,CORNER=SS $(OPENROAD) $(SCRIPTS)/views.tcl,grid views)
	$(call stage,7_views_typical,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(LEVEL).spef $(SCRIPTS)/views.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/views/$(LEVEL)_typical.lib,CORNER=TT $(OPENROAD) $(SCRIPTS)/views.tcl,grid views)
	$(call stage,7_views_fast,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(LEVEL).spef $(SCRIPTS)/views.tcl $(SCRIPTS)/extract.tcl $(OPEN_INPUTS),$(BUILD_DIR)/views/$(LEVEL)_fast.lib,CORNER=FF $(OPENROAD) $(SCRIPTS)/views.tcl,grid views)

# ECO top: the base top's layout read over the ECO slice's abstract, and
# streamed with the ECO slice's GDS
eco-top: eco-views
	$(MAKE) --no-print-directory eco-top-final LEVEL=qm_top BUILD_DIR=$(ECO_TOP)

ECO_TOP_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ECO_SLICE)/views/qm_slice.lef
ECO_TOP_GDS := $(foreach flavour,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(ECO_SLICE)/6_final.gds

# The banks have no layout in the kit and stay empty cells, as in final.tcl.
eco-top-final:
	$(call stage,6_final_odb,build/qm_top/6_final.def eco/top_database.tcl $(ECO_SLICE)/views/qm_slice.lef,$(BUILD_DIR)/6_final.odb,ECO_SLICE=$(ECO_SLICE) ECO_TOP=$(BUILD_DIR) $(OPENROAD) eco/top_database.tcl,final)
	$(call stage,6_final,build/qm_top/6_final.def $(SCRIPTS)/stream_gds.py $(ECO_TOP_LEF) $(ECO_TOP_GDS),$(BUILD_DIR)/6_final.gds,$(PYTHON_EXE) $(SCRIPTS)/stream_gds.py --def build/qm_top/6_final.def --top qm_top --tech $(ASAP7)/KLayout/asap7.lyt --lef $(ECO_TOP_LEF) --gds $(ECO_TOP_GDS) --allow-empty 'fakeregfile_.*' --out $(BUILD_DIR)/6_final.gds,final)

# Hand-off of every view of a revision, with a MANIFEST of their SHA-1 sums
# and the commit. The base stages are not run from here, so the base is
# handed off as its last build left it, and a view that is missing fails.
# The ECO top shares the base top's netlist and SPEF, since its layout is
# the base one and the SPEF holds only the top's own wires.
# $(call handoff_files,slice folder,top GDS,top folder) gives source:name pairs
handoff_files = \
  $(1)/6_final.gds:qm_slice.gds \
  $(2):qm_top.gds \
  $(1)/views/qm_slice.lef:qm_slice.lef \
  $(1)/views/qm_slice_slow.lib:qm_slice_slow.lib \
  $(1)/views/qm_slice_typical.lib:qm_slice_typical.lib \
  $(1)/views/qm_slice_fast.lib:qm_slice_fast.lib \
  $(1)/views/qm_slice.v:qm_slice.v \
  $(1)/views/qm_slice.spef:qm_slice.spef \
  $(3)/views/qm_top.v:qm_top.v \
  $(3)/views/qm_top.spef:qm_top.spef \
  $(foreach level,qm_slice qm_top,$(foreach mode,func shift,constraints/$(level).$(mode).sdc:$(level).$(mode).sdc))

# A Liberty view without its stamp comes from a views stage that failed or
# is still running, so the stamp is required too. A hand-off that fails
# leaves the previous one in place.
# $(call handoff,revision,slice folder,top GDS,top folder)
define handoff
	@rm -rf $(HANDOFF)/$(1).partial
	@mkdir -p $(HANDOFF)/$(1).partial
	@for corner in slow typical fast; do \
	  test -f $(2)/views/qm_slice_$$corner.lib.sha1 || { echo "handoff $(1): $(2)/views/qm_slice_$$corner.lib has no stamp"; exit 1; }; \
	done
	@for pair in $(call handoff_files,$(2),$(3),$(4)); do \
	  source=$${pair%%:*}; \
	  test -s $$source || { echo "handoff $(1): $$source missing"; exit 1; }; \
	  cp $$source $(HANDOFF)/$(1).partial/$${pair#*:} || exit 1; \
	done
	@commit=$$(git rev-parse HEAD) && { \
	  echo "revision $(1)"; \
	  echo "commit $$commit"; \
	  git diff --name-only HEAD | sed 's/^/modified /'; \
	  cd $(HANDOFF)/$(1).partial && sha1sum *; \
	} > $(HANDOFF)/$(1).manifest
	@mv $(HANDOFF)/$(1).manifest $(HANDOFF)/$(1).partial/MANIFEST
	@rm -rf $(HANDOFF)/$(1)
	@mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
	@echo "handoff $(1): $$(ls $(HANDOFF)/$(1) | wc -l) files in $(HANDOFF)/$(1)"
endef

handoff: eco-views eco-top
	$(call handoff,base,build/qm_slice,build/qm_top/6_final.gds,build/qm_top)
	$(call handoff,eco,$(ECO_SLICE),$(ECO_TOP)/6_final.gds,build/qm_top)

# The 2,048-page derivative's views, as its last build left them
handoff-p2048:
	$(call handoff,p2048,build/qm_slice_p2048,build/qm_top_p2048/6_final.gds,build/qm_top_p2048)
