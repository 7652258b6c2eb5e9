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
