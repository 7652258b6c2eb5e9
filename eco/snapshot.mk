# Snapshot ECO rules

# Copy the frozen sources and apply the patches
# The copy holds the RTL, the testbench, the model and the case generator, patched in name
# order. The bench reads the cases of both releases from the project's root.
SNAPSHOT_PATCHES := $(sort $(wildcard eco/snapshot/*.patch))
SNAPSHOT_FROZEN := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py model/*.json)) scripts/gen_cases.py

$(SNAPSHOT_SOURCE)/patched: $(SNAPSHOT_FROZEN) $(SNAPSHOT_PATCHES) eco/snapshot.mk
	@rm -rf $(SNAPSHOT_SOURCE)
	@mkdir -p $(SNAPSHOT_SOURCE)/scripts
	@cp -r rtl tb model $(SNAPSHOT_SOURCE)/
	@cp scripts/gen_cases.py $(SNAPSHOT_SOURCE)/scripts/
	@for patch in $(SNAPSHOT_PATCHES); do \
	  echo "snapshot: applying $$patch"; \
	  patch -p1 -s -d $(SNAPSHOT_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

$(SOURCES_ldpc_top_snapshot): $(SNAPSHOT_SOURCE)/patched ;

snapshot-source: $(SNAPSHOT_SOURCE)/patched
snapshot-synth: $(NETLIST_ldpc_top_snapshot)
equivalence-ldpc_top_snapshot: build/synth_ldpc_top_snapshot/equivalent

.PHONY: snapshot-source snapshot-synth equivalence-ldpc_top_snapshot
