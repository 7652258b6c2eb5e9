# Mauritius-LDPC build

.DEFAULT_GOAL := synth
SHELL := /bin/bash

include flow/platform.mk

# Sign-off levels, partitions first
LEVELS := ldpc_engine ldpc_edge ldpc_top

# RTL
# Packages come first in each folder, since the modules import them.
rtl_files = $(filter %_pkg.sv,$(sort $(wildcard $(1)/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
COMMON_RTL := rtl/common/ldpc_pkg.sv rtl/common/ldpc_code_pkg.sv $(filter-out rtl/common/ldpc_pkg.sv rtl/common/ldpc_code_pkg.sv,$(call rtl_files,rtl/common))
ENGINE_RTL := $(call rtl_files,rtl/engine)
EDGE_RTL := $(call rtl_files,rtl/edge)
TOP_RTL := $(call rtl_files,rtl/top)

# Sources per level
# The top reads the partitions' RTL for their ports only, and keeps them as black boxes.
SOURCES_ldpc_engine := $(COMMON_RTL) $(ENGINE_RTL)
SOURCES_ldpc_edge := $(COMMON_RTL) $(EDGE_RTL)
SOURCES_ldpc_top := $(COMMON_RTL) $(ENGINE_RTL) $(EDGE_RTL) $(TOP_RTL)
BLACKBOXES_ldpc_engine :=
BLACKBOXES_ldpc_edge :=
BLACKBOXES_ldpc_top := ldpc_engine ldpc_edge

# Clocks per level
CLOCKS_ldpc_engine := clk
CLOCKS_ldpc_edge := clk
CLOCKS_ldpc_top := clk reg_clk

# Resets per level, all active low
RESETS_ldpc_engine := rst_n
RESETS_ldpc_edge := rst_n
RESETS_ldpc_top := rst_n reg_rst_n

# Files per level that synthesis, layout and sign-off pass between them
MODES := func shift
$(foreach level,$(LEVELS), \
  $(eval NETLIST_$(level) := build/$(level)/synth/$(level).v) \
  $(eval PLACED_NETLIST_$(level) := build/$(level)/place/$(level).v) \
  $(eval PLACED_DEF_$(level) := build/$(level)/place/$(level).def) \
  $(eval ROUTED_DEF_$(level) := build/$(level)/route/$(level).def) \
  $(eval GDS_$(level) := build/$(level)/route/$(level).gds) \
  $(eval VIEW_LEF_$(level) := build/$(level)/views/$(level).lef) \
  $(foreach corner,SS TT FF,$(eval VIEW_LIB_$(level)_$(corner) := build/$(level)/views/$(level).$(corner).lib)) \
  $(foreach mode,$(MODES),$(eval SDC_$(level)_$(mode) := constraints/$(level).$(mode).sdc)))

# The snapshot ECO's copy of the RTL, with the patches of eco/snapshot, synthesized as a level
# of its own into the ECO's netlist
SNAPSHOT_SOURCE := build/ldpc_top_snapshot/source
ECO_SYNTH_LEVELS := ldpc_top_snapshot
TOP_ldpc_top_snapshot := ldpc_top
SOURCES_ldpc_top_snapshot := $(addprefix $(SNAPSHOT_SOURCE)/,$(SOURCES_ldpc_top))
BLACKBOXES_ldpc_top_snapshot := $(BLACKBOXES_ldpc_top)
CLOCKS_ldpc_top_snapshot := $(CLOCKS_ldpc_top)
RESETS_ldpc_top_snapshot := $(RESETS_ldpc_top)
NETLIST_ldpc_top_snapshot := build/ldpc_top_snapshot/synth/ldpc_top.v
SDC_ldpc_top_snapshot_func := $(SDC_ldpc_top_func)

# Both revisions of the snapshot ECO are held to the patched RTL with their routed netlists
ECO_PLACED_LEVELS := ldpc_top_snapshot ldpc_top_reduced_snapshot
PLACED_NETLIST_ldpc_top_snapshot := build/ldpc_top_snapshot/route/ldpc_top.v
PLACED_NETLIST_ldpc_top_reduced_snapshot := build/ldpc_top_reduced_snapshot/route/ldpc_top.v
SYNTH_LEVEL_ldpc_top_reduced_snapshot := ldpc_top_snapshot
$(foreach name,TOP SOURCES BLACKBOXES CLOCKS RESETS,$(eval $(name)_ldpc_top_reduced_snapshot := $($(name)_ldpc_top_snapshot)))

include flow/content.mk
include tools/tools.mk
-include flow/layout.mk
-include eco/eco.mk
-include eco/snapshot.mk
-include eco/outline_metal.mk
-include tests/checks.mk

# Synthesis
.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(foreach level,$(LEVELS),$(NETLIST_$(level)))
$(foreach level,$(LEVELS),$(eval synth-$(level): $(NETLIST_$(level))))

# Equivalence of the synthesized netlists
.PHONY: equivalence $(addprefix equivalence-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval equivalence-$(level): build/synth_$(level)/equivalent))

# Equivalence of a placed netlist
.PHONY: $(addprefix equivalence-placed-,$(LEVELS) $(ECO_PLACED_LEVELS))
$(foreach level,$(LEVELS) $(ECO_PLACED_LEVELS),$(eval equivalence-placed-$(level): build/synth_$(level)/placed_equivalent))

# Sign-off of sources
SIGNOFF_JOBS ?= 4
.PHONY: signoff-lock signoff-bench signoff-mutants
signoff-lock:
	signoff run signoff/ldpc_top.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff_lock

signoff-bench:
	signoff run signoff/ldpc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff_bench

signoff-mutants:
	signoff run signoff/ldpc_top.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff_mutants

# Constraints and taps before routing
# The engine is judged on its placed DEF, the other levels on their synthesized netlists.
EARLY_ldpc_engine := $(PLACED_DEF_ldpc_engine)
EARLY_ldpc_edge := $(NETLIST_ldpc_edge)
EARLY_ldpc_top := $(NETLIST_ldpc_top)
.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval early-$(level): $(EARLY_$(level)) ; \
  signoff run signoff/$(level).toml -j $(SIGNOFF_JOBS) --early $(EARLY_$(level)) --out build/signoff_early_$(level)))

# Whole sign-off, partitions first, since the top needs their runs and views
# The reduced outline, the ECO on the routed top, follows the base top, then the snapshot ECO of
# release 1.1 on both revisions, and the metal change of release 1.2 on both comes last. The
# project's own checks follow, and every level runs even after one fails.
PARTITIONS := ldpc_engine ldpc_edge
SIGNOFF_CONFIGS := $(LEVELS) ldpc_top_reduced ldpc_top_snapshot ldpc_top_reduced_snapshot ldpc_top_metal ldpc_top_reduced_metal
.PHONY: signoff
signoff: $(foreach level,$(LEVELS),$(GDS_$(level))) \
    $(foreach level,$(PARTITIONS),$(VIEW_LEF_$(level)) $(foreach corner,SS TT FF,$(VIEW_LIB_$(level)_$(corner)))) \
    ldpc_top_reduced-route ldpc_top_snapshot-route ldpc_top_reduced_snapshot-route ldpc_top_metal-route \
    ldpc_top_reduced_metal-route
	@failed=""; \
	for level in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) -k --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every project check passed"

# Continuous integration
.PHONY: ci
ci:
	bash .ci/run
