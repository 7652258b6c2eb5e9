# Snapshot ECO rules

# Copy the frozen sources and apply the patches
# The copy holds the RTL, the testbench, the model and the case generator, patched in name
# order. The bench reads the cases of both releases from the project's root.
SNAPSHOT_PATCHES := $(sort $(wildcard eco/snapshot/*.patch))
SNAPSHOT_FROZEN := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py model/*.json)) scripts/gen_cases.py

define snapshot_copy
@rm -rf $(SNAPSHOT_SOURCE)
@mkdir -p $(SNAPSHOT_SOURCE)/scripts
@cp -r rtl tb model $(SNAPSHOT_SOURCE)/
@cp scripts/gen_cases.py $(SNAPSHOT_SOURCE)/scripts/
@for patch in $(SNAPSHOT_PATCHES); do \
  echo "snapshot: applying $$patch"; \
  patch -p1 -s -d $(SNAPSHOT_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
done
@touch $(SNAPSHOT_SOURCE)/patched
endef

# The copy's stamp holds its recipe and file lists, so that a file that leaves the list also
# renews the copy
$(SNAPSHOT_SOURCE)/patched: $(call content,$(SNAPSHOT_FROZEN) $(SNAPSHOT_PATCHES)) \
    $(call content_command,$(SNAPSHOT_SOURCE)/patched,$(value snapshot_copy) $(SNAPSHOT_SOURCE) $(SNAPSHOT_FROZEN) $(SNAPSHOT_PATCHES))
	$(snapshot_copy)

$(SOURCES_ldpc_top_snapshot): $(SNAPSHOT_SOURCE)/patched ;

snapshot-source: $(SNAPSHOT_SOURCE)/patched
snapshot-synth: $(NETLIST_ldpc_top_snapshot)
equivalence-ldpc_top_snapshot: build/synth_ldpc_top_snapshot/equivalent

.PHONY: snapshot-source snapshot-synth equivalence-ldpc_top_snapshot

# ECO on each revision's routed database of release 1.0
# Both revisions take the same patch, resolved against their own routed netlists. Each stage
# writes build/REVISION/STAGE/ldpc_top.odb, with its DEF, log and figures beside it.
SNAPSHOT_REVISIONS := ldpc_top_snapshot ldpc_top_reduced_snapshot
SNAPSHOT_FROM_ldpc_top_snapshot := build/ldpc_top/route/ldpc_top
SNAPSHOT_FROM_ldpc_top_reduced_snapshot := build/ldpc_top_reduced/route/ldpc_top
SNAPSHOT_SETTINGS := $(call closing_settings,ldpc_top) eco/lib.tcl eco/snapshot/lib.tcl $(CLOSING_LIBRARY)
SNAPSHOT_LEFS := $(SC_LEFS) $(foreach block,$(LAYOUT_BLOCKS_ldpc_top),$(call block_lef,$(block)))
snapshot_environment = $(call closing_environment,ldpc_top) BUILD_DIR=build/$(1) ECO_DIR=eco
snapshot_command = $(call snapshot_environment,$(1)) $(3) $(PNR) $(2)
snapshot_patch_settings = ECO_START=$(SNAPSHOT_FROM_$(1)).odb PATCH_FILE=build/$(1)/patch/patch.tcl
snapshot_patch_command = python3 eco/functional_patch.py --old build/ldpc_top/synth/ldpc_top.v --new $(NETLIST_ldpc_top_snapshot) \
  --routed $(SNAPSHOT_FROM_$(1)).v $(foreach lef,$(SNAPSHOT_LEFS),--lef $(lef)) \
  $(foreach lib,$(LIB_SS),--lib $(lib)) --prefix snapshot_
snapshot_changes_command = python3 eco/snapshot/changes.py --start $(SNAPSHOT_FROM_$(1)).def --final build/$(1)/route/ldpc_top.def \
  --fill FILLER --tap TAPCELL --spare 'spare_' --tie TIE $(foreach block,$(LAYOUT_BLOCKS_ldpc_top),--block $(block)) \
  --png build/$(1)/route/changes.png

define snapshot_revision
# Find the changed logic and what of the routed database it can reuse
build/$(1)/patch/patch.tcl: $(call content,build/ldpc_top/synth/ldpc_top.v $(NETLIST_ldpc_top_snapshot) \
    $(SNAPSHOT_FROM_$(1)).v eco/functional_patch.py) \
    $(call content_command,build/$(1)/patch/patch.tcl,$(call snapshot_patch_command,$(1)))
	@mkdir -p build/$(1)/patch
	@echo "patch: $(1)"
	@$(call snapshot_patch_command,$(1)) --out $$@.new > build/$(1)/patch/patch.log 2>&1 \
	  || { tail -5 build/$(1)/patch/patch.log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -h "^patch:" build/$(1)/patch/patch.log

# Add the patch and the spares, stitch the new flops, and take up the changed nets' wires
build/$(1)/patch/ldpc_top.odb: $(call content,build/$(1)/patch/patch.tcl $(SNAPSHOT_FROM_$(1)).odb eco/snapshot/patch.tcl \
    $(SNAPSHOT_SETTINGS)) \
    $(call content_command,build/$(1)/patch/ldpc_top.odb,$(call snapshot_command,$(1),eco/snapshot/patch.tcl,$(call snapshot_patch_settings,$(1))))
	$(call snapshot_command,$(1),eco/snapshot/patch.tcl,$(call snapshot_patch_settings,$(1))) > build/$(1)/patch/ldpc_top.log 2>&1 \
	  || { tail -20 build/$(1)/patch/ldpc_top.log; exit 1; }
	@grep -h "^Figure" build/$(1)/patch/ldpc_top.log

# Route the changed nets, globally with repair and then in detail
build/$(1)/drt/ldpc_top.odb: $(call content,build/$(1)/patch/ldpc_top.odb eco/snapshot/route.tcl $(SNAPSHOT_SETTINGS)) \
    $(call content_command,build/$(1)/drt/ldpc_top.odb,$(call snapshot_command,$(1),eco/snapshot/route.tcl))
	@mkdir -p build/$(1)/drt
	$(call snapshot_command,$(1),eco/snapshot/route.tcl) > build/$(1)/drt/ldpc_top.log 2>&1 \
	  || { tail -20 build/$(1)/drt/ldpc_top.log; exit 1; }
	@grep -h "^Figure" build/$(1)/drt/ldpc_top.log

# Repair on extracted wires, then hold at the fast corner alone, as the reduced outline does
build/$(1)/eco/ldpc_top.odb: $(call content,build/$(1)/drt/ldpc_top.odb eco/repair.tcl flow/stages/top_hold.tcl \
    $(SNAPSHOT_SETTINGS)) \
    $(call content_command,build/$(1)/eco/ldpc_top.odb,$(call snapshot_command,$(1),eco/repair.tcl) \
      $(call snapshot_command,$(1),flow/stages/top_hold.tcl))
	@mkdir -p build/$(1)/eco
	$(call snapshot_command,$(1),eco/repair.tcl) > build/$(1)/eco/ldpc_top.log 2>&1 \
	  || { tail -20 build/$(1)/eco/ldpc_top.log; exit 1; }
	$(call snapshot_command,$(1),flow/stages/top_hold.tcl) > build/$(1)/eco/hold.log 2>&1 \
	  || { tail -20 build/$(1)/eco/hold.log; exit 1; }
	@grep -h "^Figure" build/$(1)/eco/hold.log

# Fill and save the final database, DEF and netlist
build/$(1)/route/ldpc_top.odb: $(call content,build/$(1)/eco/ldpc_top.odb eco/finish.tcl $(SNAPSHOT_SETTINGS)) \
    $(call content_command,build/$(1)/route/ldpc_top.odb,$(call snapshot_command,$(1),eco/finish.tcl))
	@mkdir -p build/$(1)/route
	$(call snapshot_command,$(1),eco/finish.tcl) > build/$(1)/route/ldpc_top.log 2>&1 \
	  || { tail -20 build/$(1)/route/ldpc_top.log; exit 1; }
	@grep -h "^Figure" build/$(1)/route/ldpc_top.log

build/$(1)/route/ldpc_top.def build/$(1)/route/ldpc_top.v: build/$(1)/route/ldpc_top.odb ;

# Merge the cells' and the partitions' layouts into the DEF
build/$(1)/route/ldpc_top.gds: $(call content,build/$(1)/route/ldpc_top.def flow/stages/gds.py $(TOP_BLOCK_GDS)) \
    $(call content_command,build/$(1)/route/ldpc_top.gds,$(call top_gds_command,build/$(1)/route/ldpc_top.def,build/$(1)/route/ldpc_top.gds))
	$(call top_gds_command,build/$(1)/route/ldpc_top.def,build/$(1)/route/ldpc_top.gds) > build/$(1)/route/gds.log 2>&1 \
	  || { tail -20 build/$(1)/route/gds.log; exit 1; }

# Count the top cells that were added, moved, resized and removed, and where the spares stand,
# and draw them on a map
build/$(1)/route/changes.txt: $(call content,$(SNAPSHOT_FROM_$(1)).def build/$(1)/route/ldpc_top.def eco/snapshot/changes.py) \
    $(call content_command,build/$(1)/route/changes.txt,$(call snapshot_changes_command,$(1)))
	$(call snapshot_changes_command,$(1)) --out $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

# Hold every M7 shape out of the reserved bands of the base floorplan
build/$(1)/route/bands.log: $(call content,build/$(1)/route/ldpc_top.gds build/ldpc_top/floorplan/ldpc_top.def \
    flow/ldpc_top/check_bands.py) \
    $(call content_command,build/$(1)/route/bands.log,$(call bands_command,build/$(1)/route/ldpc_top.gds))
	$(call bands_command,build/$(1)/route/ldpc_top.gds) > $$@.new 2>&1 \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@

$(1)-patch: build/$(1)/patch/ldpc_top.odb
$(1)-route: build/$(1)/route/ldpc_top.gds build/$(1)/route/changes.txt build/$(1)/route/bands.log
.PHONY: $(1)-patch $(1)-route
endef
$(foreach revision,$(SNAPSHOT_REVISIONS),$(eval $(call snapshot_revision,$(revision))))

# Hand-off views of release 1.1
# Each revision's views go into build/handoff/1.1 under the revision's name, ldpc_top or
# ldpc_top_reduced, and describe the same cell, ldpc_top. make handoff-1.1 writes them. The
# views of release 1.0 stay in build/handoff, written by make handoff-1.0.
SNAPSHOT_HANDOFF_DIR := $(HANDOFF_DIR)/1.1
SNAPSHOT_VIEW_ldpc_top_snapshot := ldpc_top
SNAPSHOT_VIEW_ldpc_top_reduced_snapshot := ldpc_top_reduced
snapshot_view_settings = VIEW_NAME=$(SNAPSHOT_VIEW_$(1)) HANDOFF_DIR=$(SNAPSHOT_HANDOFF_DIR) $(2)
snapshot_handoff_files = $(addprefix $(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).,gds v lef pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner).lib $(corner).latency $(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(mode).sdc))

define snapshot_handoff
$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).gds: $(call content,build/$(1)/route/ldpc_top.gds)
	@mkdir -p $(SNAPSHOT_HANDOFF_DIR)
	cp build/$(1)/route/ldpc_top.gds $$@

$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).v: $(call content,build/$(1)/route/ldpc_top.v)
	@mkdir -p $(SNAPSHOT_HANDOFF_DIR)
	cp build/$(1)/route/ldpc_top.v $$@

# Write the abstract, timing view, clock arrival and parasitics of each corner
$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).%.lib: $(call content,build/$(1)/route/ldpc_top.odb $(SDC_ldpc_top_func) \
    $(CLOSING_LIBRARY) flow/stages/views.tcl flow/stages/handoff.tcl $(call closing_settings,ldpc_top)) \
    $(call content_command,$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).lib,$(call snapshot_command,$(1),flow/stages/handoff.tcl,$(call snapshot_view_settings,$(1),TIMING_VIEW=1)))
	@mkdir -p $(SNAPSHOT_HANDOFF_DIR)
	$(call snapshot_command,$(1),flow/stages/handoff.tcl,$(call snapshot_view_settings,$(1),TIMING_VIEW=1 VIEW_CORNER=$$*)) \
	  > $(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).$$*.log 2>&1 \
	  || { tail -20 $(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).$$*.log; exit 1; }

$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).%.latency $(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).%.spef: \
    $(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).%.lib ;

$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).lef: $(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).SS.lib ;

# Write each mode's constraints as the timer reads them
$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).%.sdc: $(call content,build/$(1)/route/ldpc_top.odb constraints/ldpc_top.func.sdc \
    constraints/ldpc_top.shift.sdc $(CLOSING_LIBRARY) flow/stages/handoff_sdc.tcl) \
    $(call content_command,$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).sdc,$(call snapshot_command,$(1),flow/stages/handoff_sdc.tcl,$(call snapshot_view_settings,$(1))))
	@mkdir -p $(SNAPSHOT_HANDOFF_DIR)
	$(call snapshot_command,$(1),flow/stages/handoff_sdc.tcl,$(call snapshot_view_settings,$(1),SDC=constraints/ldpc_top.$$*.sdc HANDOFF_MODE=$$*)) \
	  > $(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).$$*.sdc.log 2>&1 \
	  || { tail -20 $(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).$$*.sdc.log; exit 1; }

# Write the pin order per edge, and hold the abstract and timing views to the netlist's ports
$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).pins.csv: \
    $(call content,$(call handoff_pins_inputs,1.1/$(SNAPSHOT_VIEW_$(1)),build/$(1)/route/ldpc_top.def)) \
    $(call content_command,$(SNAPSHOT_HANDOFF_DIR)/$(SNAPSHOT_VIEW_$(1)).pins.csv,$(call handoff_pins_command,1.1/$(SNAPSHOT_VIEW_$(1)),build/$(1)/route/ldpc_top.def))
	$(call handoff_pins_command,1.1/$(SNAPSHOT_VIEW_$(1)),build/$(1)/route/ldpc_top.def) --out $$@.new
	@mv $$@.new $$@
endef
$(foreach revision,$(SNAPSHOT_REVISIONS),$(eval $(call snapshot_handoff,$(revision))))

# Gather the views of release 1.1, both revisions, and fail on any that is missing or empty
SNAPSHOT_HANDOFF_FILES := $(foreach revision,$(SNAPSHOT_REVISIONS),$(call snapshot_handoff_files,$(revision)))
handoff-1.1: $(SNAPSHOT_HANDOFF_FILES)
	@for file in $^; do \
	  test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; \
	done
	@ls -l $^
	@echo "handoff: $(words $^) files in $(SNAPSHOT_HANDOFF_DIR)"

.PHONY: handoff-1.1

# Draw each 1.1 top as the base's
define snapshot_picture
build/$(1)/route/ldpc_top.png: $(call content,build/$(1)/route/ldpc_top.odb flow/stages/route_picture.tcl) \
    $(call content_command,build/$(1)/route/ldpc_top.png,$(call route_picture_command,build/$(1)))
	$(call route_picture_command,build/$(1)) > build/$(1)/route/picture.log 2>&1 \
	  || { tail -20 build/$(1)/route/picture.log; exit 1; }

$(1)-route-picture: build/$(1)/route/ldpc_top.png
.PHONY: $(1)-route-picture
endef
$(foreach revision,$(SNAPSHOT_REVISIONS),$(eval $(call snapshot_picture,$(revision))))
