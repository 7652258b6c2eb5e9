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
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --assignment build/$(1)/plan/assignment.tsv
$(foreach revision,$(METAL_LEVELS),$(eval $(call metal_route,$(revision))))
