# Metal ECO rules

# Copy the frozen sources and apply the patches
# The copy takes release 1.1's patches first and then those of eco/metal, each set in name
# order. The bench reads the cases of both earlier releases from the project's root.
METAL_PATCHES := $(SNAPSHOT_PATCHES) $(sort $(wildcard eco/metal/*.patch))

define metal_copy
@rm -rf $(METAL_SOURCE)
@mkdir -p $(METAL_SOURCE)/scripts
@cp -r rtl tb model $(METAL_SOURCE)/
@cp scripts/gen_cases.py $(METAL_SOURCE)/scripts/
@for patch in $(METAL_PATCHES); do \
  echo "metal: applying $$patch"; \
  patch -p1 -s -d $(METAL_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
done
@touch $(METAL_SOURCE)/patched
endef

$(METAL_SOURCE)/patched: $(call content,$(SNAPSHOT_FROZEN) $(METAL_PATCHES)) \
    $(call content_command,$(METAL_SOURCE)/patched,$(value metal_copy) $(METAL_SOURCE) $(SNAPSHOT_FROZEN) $(METAL_PATCHES))
	$(metal_copy)

$(SOURCES_ldpc_top_metal): $(METAL_SOURCE)/patched ;

metal-source: $(METAL_SOURCE)/patched
metal-synth: $(foreach level,$(METAL_LEVELS),$(NETLIST_$(level)))
$(foreach level,$(METAL_LEVELS),$(eval equivalence-$(level): build/synth_$(level)/equivalent))

.PHONY: metal-source metal-synth $(addprefix equivalence-,$(METAL_LEVELS))

# Metal change on each revision's routed database of release 1.1
# Each revision's patch is found on its own routed netlist and checked against its own
# synthesized netlist, and its stages write build/REVISION/STAGE.
METAL_FROM_ldpc_top_metal := build/ldpc_top_snapshot/route/ldpc_top
METAL_FROM_ldpc_top_reduced_metal := build/ldpc_top_reduced_snapshot/route/ldpc_top
METAL_OUTLINE_ldpc_top_metal := base
METAL_OUTLINE_ldpc_top_reduced_metal := reduced
metal_plan_command = python3 eco/metal/plan.py --routed $(METAL_FROM_$(1)).v --reference $(NETLIST_$(1)) \
  --def $(METAL_FROM_$(1)).def $(foreach lef,$(SNAPSHOT_LEFS),--lef $(lef)) $(foreach lib,$(LIB_SS),--lib $(lib)) \
  --outline $(METAL_OUTLINE_$(1))

define metal_revision
# Assign the spare gates and check the patch by simulation
build/$(1)/plan/patch.tcl: $(call content,$(METAL_FROM_$(1)).v $(METAL_FROM_$(1)).def $(NETLIST_$(1)) \
    eco/metal/plan.py eco/functional_patch.py) \
    $(call content_command,build/$(1)/plan/patch.tcl,$(call metal_plan_command,$(1)))
	@mkdir -p build/$(1)/plan
	@$(call metal_plan_command,$(1)) --tcl $$@.new --table build/$(1)/plan/assignment.tsv \
	  > build/$(1)/plan/plan.log 2>&1 || { cat build/$(1)/plan/plan.log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat build/$(1)/plan/plan.log

$(1)-plan: build/$(1)/plan/patch.tcl
.PHONY: $(1)-plan
endef
$(foreach revision,$(METAL_LEVELS),$(eval $(call metal_revision,$(revision))))

METAL_SETTINGS := $(call closing_settings,ldpc_top) $(CLOSING_LIBRARY) eco/metal/lib.tcl
metal_command = $(call closing_environment,ldpc_top) BUILD_DIR=build/$(1) ECO_DIR=eco METAL_START=$(METAL_FROM_$(1)).odb \
  PATCH_FILE=build/$(1)/plan/patch.tcl $(PNR) eco/metal/rewire.tcl
metal_splice_command = python3 eco/metal/splice.py --start $(METAL_FROM_$(1)).def --rewired build/$(1)/rewire/ldpc_top.def
metal_finish_command = $(call closing_environment,ldpc_top) BUILD_DIR=build/$(1) ECO_DIR=eco $(PNR) eco/metal/finish.tcl

define metal_route
# Rewire the spares and route the changed nets among the others' fixed shapes
build/$(1)/rewire/ldpc_top.def: $(call content,build/$(1)/plan/patch.tcl $(METAL_FROM_$(1)).odb eco/metal/rewire.tcl \
    $(METAL_SETTINGS)) \
    $(call content_command,build/$(1)/rewire/ldpc_top.def,$(call metal_command,$(1)))
	@mkdir -p build/$(1)/rewire
	$(call metal_command,$(1)) > build/$(1)/rewire/ldpc_top.log 2>&1 || { tail -20 build/$(1)/rewire/ldpc_top.log; exit 1; }
	@cat build/$(1)/rewire/ldpc_top.figures

# Splice the changed nets into release 1.1's DEF
build/$(1)/route/ldpc_top.def: $(call content,build/$(1)/rewire/ldpc_top.def $(METAL_FROM_$(1)).def eco/metal/splice.py) \
    $(call content_command,build/$(1)/route/ldpc_top.def,$(call metal_splice_command,$(1)))
	@mkdir -p build/$(1)/route
	$(call metal_splice_command,$(1)) --out $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

# Save the database and netlist, and time the extracted wires
build/$(1)/route/ldpc_top.odb: $(call content,build/$(1)/route/ldpc_top.def eco/metal/finish.tcl $(METAL_SETTINGS)) \
    $(call content_command,build/$(1)/route/ldpc_top.odb,$(call metal_finish_command,$(1)))
	$(call metal_finish_command,$(1)) > build/$(1)/route/ldpc_top.log 2>&1 || { tail -20 build/$(1)/route/ldpc_top.log; exit 1; }
	@grep -h "^Figure" build/$(1)/route/ldpc_top.log

build/$(1)/route/ldpc_top.v: build/$(1)/route/ldpc_top.odb ;

# Merge the cells' and the partitions' layouts into the DEF
build/$(1)/route/ldpc_top.gds: $(call content,build/$(1)/route/ldpc_top.def flow/stages/gds.py $(TOP_BLOCK_GDS)) \
    $(call content_command,build/$(1)/route/ldpc_top.gds,$(call top_gds_command,build/$(1)/route/ldpc_top.def,build/$(1)/route/ldpc_top.gds))
	$(call top_gds_command,build/$(1)/route/ldpc_top.def,build/$(1)/route/ldpc_top.gds) > build/$(1)/route/gds.log 2>&1 \
	  || { tail -20 build/$(1)/route/gds.log; exit 1; }

# Compare the cells, nets and mask layers with release 1.1's, and list the spares used
build/$(1)/route/changes.txt: $(call content,$(METAL_FROM_$(1)).def $(METAL_FROM_$(1)).gds build/$(1)/route/ldpc_top.def \
    build/$(1)/route/ldpc_top.gds build/$(1)/plan/patch.tcl eco/metal/changes.py) \
    $(call content_command,build/$(1)/route/changes.txt,$(call metal_changes_command,$(1)))
	$(call metal_changes_command,$(1)) --out $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(1)-route: build/$(1)/route/ldpc_top.odb build/$(1)/route/ldpc_top.gds build/$(1)/route/changes.txt
.PHONY: $(1)-route
endef
metal_changes_command = $(PYTHON_EXE) eco/metal/changes.py --start $(METAL_FROM_$(1)).def --final build/$(1)/route/ldpc_top.def \
  --start-gds $(METAL_FROM_$(1)).gds --final-gds build/$(1)/route/ldpc_top.gds \
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --held M8 M9 V7 V8 --assignment build/$(1)/plan/assignment.tsv
$(foreach revision,$(METAL_LEVELS),$(eval $(call metal_route,$(revision))))

# Hand-off views of release 1.2
# Each revision's views go into build/handoff/1.2 under the revision's name, as for release 1.1,
# whose views make handoff-1.1 writes.
METAL_HANDOFF_DIR := $(HANDOFF_DIR)/1.2
METAL_VIEW_ldpc_top_metal := ldpc_top
METAL_VIEW_ldpc_top_reduced_metal := ldpc_top_reduced
metal_view_command = $(call closing_environment,ldpc_top) BUILD_DIR=build/$(1) ECO_DIR=eco $(3) $(PNR) $(2)
metal_view_settings = VIEW_NAME=$(METAL_VIEW_$(1)) HANDOFF_DIR=$(METAL_HANDOFF_DIR) $(2)
metal_handoff_files = $(addprefix $(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).,gds v lef pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner).lib $(corner).latency $(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(mode).sdc))

define metal_handoff
$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).gds: $(call content,build/$(1)/route/ldpc_top.gds)
	@mkdir -p $(METAL_HANDOFF_DIR)
	cp build/$(1)/route/ldpc_top.gds $$@

$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).v: $(call content,build/$(1)/route/ldpc_top.v)
	@mkdir -p $(METAL_HANDOFF_DIR)
	cp build/$(1)/route/ldpc_top.v $$@

# Write the abstract, timing view, clock arrival and parasitics of each corner
$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).%.lib: $(call content,build/$(1)/route/ldpc_top.odb $(SDC_ldpc_top_func) \
    $(CLOSING_LIBRARY) flow/stages/views.tcl flow/stages/handoff.tcl $(call closing_settings,ldpc_top)) \
    $(call content_command,$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).lib,$(call metal_view_command,$(1),flow/stages/handoff.tcl,$(call metal_view_settings,$(1),TIMING_VIEW=1)))
	@mkdir -p $(METAL_HANDOFF_DIR)
	$(call metal_view_command,$(1),flow/stages/handoff.tcl,$(call metal_view_settings,$(1),TIMING_VIEW=1 VIEW_CORNER=$$*)) \
	  > $(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).$$*.log 2>&1 \
	  || { tail -20 $(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).$$*.log; exit 1; }

$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).%.latency $(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).%.spef: \
    $(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).%.lib ;

$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).lef: $(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).SS.lib ;

# Write each mode's constraints as the timer reads them
$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).%.sdc: $(call content,build/$(1)/route/ldpc_top.odb constraints/ldpc_top.func.sdc \
    constraints/ldpc_top.shift.sdc $(CLOSING_LIBRARY) flow/stages/handoff_sdc.tcl) \
    $(call content_command,$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).sdc,$(call metal_view_command,$(1),flow/stages/handoff_sdc.tcl,$(call metal_view_settings,$(1))))
	@mkdir -p $(METAL_HANDOFF_DIR)
	$(call metal_view_command,$(1),flow/stages/handoff_sdc.tcl,$(call metal_view_settings,$(1),SDC=constraints/ldpc_top.$$*.sdc HANDOFF_MODE=$$*)) \
	  > $(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).$$*.sdc.log 2>&1 \
	  || { tail -20 $(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).$$*.sdc.log; exit 1; }

# Write the pin order per edge, and hold the abstract and timing views to the netlist's ports
$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).pins.csv: \
    $(call content,$(call handoff_pins_inputs,1.2/$(METAL_VIEW_$(1)),build/$(1)/route/ldpc_top.def)) \
    $(call content_command,$(METAL_HANDOFF_DIR)/$(METAL_VIEW_$(1)).pins.csv,$(call handoff_pins_command,1.2/$(METAL_VIEW_$(1)),build/$(1)/route/ldpc_top.def))
	$(call handoff_pins_command,1.2/$(METAL_VIEW_$(1)),build/$(1)/route/ldpc_top.def) --out $$@.new
	@mv $$@.new $$@
endef
$(foreach revision,$(METAL_LEVELS),$(eval $(call metal_handoff,$(revision))))

# Gather the views of release 1.2, both revisions, and fail on any that is missing or empty
METAL_HANDOFF_FILES := $(foreach revision,$(METAL_LEVELS),$(call metal_handoff_files,$(revision)))
handoff: $(METAL_HANDOFF_FILES)
	@for file in $^; do \
	  test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; \
	done
	@ls -l $^
	@echo "handoff: $(words $^) files in $(METAL_HANDOFF_DIR)"

.PHONY: handoff

# Draw each 1.2 top as the base's
$(foreach revision,$(METAL_LEVELS),$(eval $(call snapshot_picture,$(revision))))

# Draw each 1.2 top's west strip with the changed nets' wires alone
metal_picture_command = $(call layout_environment,ldpc_top) PICTURE_DEF=build/$(1)/route/ldpc_top.def \
  PICTURE_CHANGES=build/$(1)/route/changes.txt \
  PICTURE=build/$(1)/route/changes.png PICTURE_WIDTH=700 PICTURE_AREA="0 0 40 125" QT_QPA_PLATFORM=offscreen \
  $(LAYOUT_VIEWER) -exit eco/metal/picture.tcl
define metal_picture
build/$(1)/route/changes.png: $(call content,build/$(1)/route/ldpc_top.def build/$(1)/route/changes.txt eco/metal/picture.tcl) \
    $(call content_command,build/$(1)/route/changes.png,$(call metal_picture_command,$(1)))
	$(call metal_picture_command,$(1)) > build/$(1)/route/changes_picture.log 2>&1 \
	  || { tail -20 build/$(1)/route/changes_picture.log; exit 1; }

$(1)-changes-picture: build/$(1)/route/changes.png
.PHONY: $(1)-changes-picture
endef
$(foreach revision,$(METAL_LEVELS),$(eval $(call metal_picture,$(revision))))
