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

# Levels of the ECO stages
# A stage's make file adds its own synthesis levels to ECO_SYNTH_LEVELS, such as a revision's
# copy of the top that sets DEFINES_LEVEL, and the routed netlists that equivalence checks to
# ECO_PLACED_LEVELS. Their rules follow the stages' files.
ECO_SYNTH_LEVELS :=
ECO_PLACED_LEVELS :=

include flow/content.mk
include tools/tools.mk
-include flow/layout.mk
-include flow/ir_estimate.mk
-include eco/eco.mk
include $(filter-out eco/eco.mk,$(sort $(wildcard eco/*.mk)))
-include tests/checks.mk

# Synthesis and equivalence of the ECO stages' levels
$(foreach level,$(ECO_SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(ECO_PLACED_LEVELS),$(eval $(call placed_rules,$(level))))

# Synthesis
.PHONY: synth $(addprefix synth-,$(LEVELS) $(ECO_SYNTH_LEVELS))
synth: $(foreach level,$(LEVELS),$(NETLIST_$(level)))
$(foreach level,$(LEVELS) $(ECO_SYNTH_LEVELS),$(eval synth-$(level): $(NETLIST_$(level))))

# Equivalence of the synthesized netlists
.PHONY: equivalence $(addprefix equivalence-,$(LEVELS) $(ECO_SYNTH_LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))
$(foreach level,$(LEVELS) $(ECO_SYNTH_LEVELS),$(eval equivalence-$(level): build/synth_$(level)/equivalent))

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

# Whole sign-off, partitions first, since the tops need their runs and views
# The ECO stages' own synthesis levels, such as the reduced outline's reference, are built too.
# The three tops follow the partitions in any order. SIGNOFF_PARALLEL runs that many
# configurations side by side, each at SIGNOFF_JOBS, with its output in build/signoff_runs.
# The project's own checks follow, and every configuration runs even after one fails.
PARTITIONS := ldpc_engine ldpc_edge
TOPS := ldpc_top ldpc_top_reduced ldpc_top_reduced_metal
SIGNOFF_CONFIGS := $(PARTITIONS) $(TOPS)
SIGNOFF_PARALLEL ?= 1
SIGNOFF_RUNS := build/signoff_runs

.PHONY: signoff $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
$(foreach top,$(TOPS),$(eval signoff-run-$(top): $(addprefix signoff-run-,$(PARTITIONS))))
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@echo "signoff: $* started"
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_RUNS)/$*.log 2>&1 || touch $(SIGNOFF_RUNS)/$*.failed
	@grep -h "^figures:\|^SIGNOFF" $(SIGNOFF_RUNS)/$*.log || echo "signoff: $* gave no verdict"

signoff: $(foreach level,$(LEVELS),$(GDS_$(level))) \
    $(foreach level,$(PARTITIONS),$(VIEW_LEF_$(level)) $(foreach corner,SS TT FF,$(VIEW_LIB_$(level)_$(corner)))) \
    $(foreach level,$(ECO_SYNTH_LEVELS),$(NETLIST_$(level))) ldpc_top_reduced-route ldpc_top_reduced_metal-route
	@rm -rf $(SIGNOFF_RUNS)
	@mkdir -p $(SIGNOFF_RUNS)
	@$(MAKE) -k --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)); \
	failed=""; \
	for level in $(SIGNOFF_CONFIGS); do \
	  if [ -e $(SIGNOFF_RUNS)/$$level.failed ] || ! grep -q "^SIGNOFF PASS" $(SIGNOFF_RUNS)/$$level.log; then \
	    failed="$$failed $$level"; \
	  fi; \
	done; \
	$(MAKE) -k --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every project check passed"

# Hand-off views of release 1.5
# Both revisions' views go into build/handoff/1.5 under the revision's name, and describe the same
# cell, ldpc_top. Each revision's views come from its route folder as it stands, which make names
# by its full path, so that asking for the views never reruns a layout. The reduced outline's
# views come from its metal stage, and HANDOFF_ROUTE_ldpc_top_reduced can point them at another
# route folder, such as the outline ECO's own.
RELEASE := 1.5
RELEASE_HANDOFF_DIR := $(HANDOFF_DIR)/$(RELEASE)
RELEASE_VIEWS := ldpc_top ldpc_top_reduced
HANDOFF_ROUTE_ldpc_top := build/ldpc_top/route
HANDOFF_ROUTE_ldpc_top_reduced ?= build/ldpc_top_reduced_metal/route

# The layout stages read BUILD_DIR/route, so each route folder must have that name.
$(foreach view,$(RELEASE_VIEWS),$(if $(filter %/route,$(abspath $(HANDOFF_ROUTE_$(view)))),, \
  $(error HANDOFF_ROUTE_$(view) is $(HANDOFF_ROUTE_$(view)), which is not a folder named route)))

release_layout = $(abspath $(HANDOFF_ROUTE_$(1)))/ldpc_top
release_view_command = $(call closing_environment,ldpc_top) BUILD_DIR=$(abspath $(HANDOFF_ROUTE_$(1))/..) \
  VIEW_NAME=$(1) HANDOFF_DIR=$(RELEASE_HANDOFF_DIR) $(3) $(PNR) $(2)
release_view_files = $(addprefix $(RELEASE_HANDOFF_DIR)/$(1).,gds v lef pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner).lib $(corner).latency $(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(mode).sdc))

# Stop on a layout that is missing, rather than build it
$(foreach extension,odb def v gds,$(eval /%/route/ldpc_top.$(extension): ; \
  @echo "handoff: $$@ is missing, build that revision's layout first"; exit 1))

define release_view
# Copy the layout and the netlist
$(RELEASE_HANDOFF_DIR)/$(1).gds: $(call content,$(call release_layout,$(1)).gds)
	@mkdir -p $(RELEASE_HANDOFF_DIR)
	cp $(call release_layout,$(1)).gds $$@

$(RELEASE_HANDOFF_DIR)/$(1).v: $(call content,$(call release_layout,$(1)).v)
	@mkdir -p $(RELEASE_HANDOFF_DIR)
	cp $(call release_layout,$(1)).v $$@

# Write the abstract, timing view, clock arrival and parasitics of each corner
$(RELEASE_HANDOFF_DIR)/$(1).%.lib: $(call content,$(call release_layout,$(1)).odb $(SDC_ldpc_top_func) $(CLOSING_LIBRARY) \
    flow/stages/views.tcl flow/stages/handoff.tcl $(call closing_settings,ldpc_top)) \
    $(call content_command,$(RELEASE_HANDOFF_DIR)/$(1).lib,$(call release_view_command,$(1),flow/stages/handoff.tcl,TIMING_VIEW=1))
	@mkdir -p $(RELEASE_HANDOFF_DIR)
	$$(call release_view_command,$(1),flow/stages/handoff.tcl,TIMING_VIEW=1 VIEW_CORNER=$$*) \
	  > $(RELEASE_HANDOFF_DIR)/$(1).$$*.log 2>&1 \
	  || { tail -20 $(RELEASE_HANDOFF_DIR)/$(1).$$*.log; exit 1; }

$(RELEASE_HANDOFF_DIR)/$(1).%.latency $(RELEASE_HANDOFF_DIR)/$(1).%.spef: $(RELEASE_HANDOFF_DIR)/$(1).%.lib ;

$(RELEASE_HANDOFF_DIR)/$(1).lef: $(RELEASE_HANDOFF_DIR)/$(1).SS.lib ;

# Write each mode's constraints as the timer reads them
$(RELEASE_HANDOFF_DIR)/$(1).%.sdc: $(call content,$(call release_layout,$(1)).odb constraints/ldpc_top.func.sdc \
    constraints/ldpc_top.shift.sdc $(CLOSING_LIBRARY) flow/stages/handoff_sdc.tcl) \
    $(call content_command,$(RELEASE_HANDOFF_DIR)/$(1).sdc,$(call release_view_command,$(1),flow/stages/handoff_sdc.tcl))
	@mkdir -p $(RELEASE_HANDOFF_DIR)
	$$(call release_view_command,$(1),flow/stages/handoff_sdc.tcl,SDC=constraints/ldpc_top.$$*.sdc HANDOFF_MODE=$$*) \
	  > $(RELEASE_HANDOFF_DIR)/$(1).$$*.sdc.log 2>&1 \
	  || { tail -20 $(RELEASE_HANDOFF_DIR)/$(1).$$*.sdc.log; exit 1; }

# Write the pin order per edge, and hold the abstract and timing views to the netlist's ports
$(RELEASE_HANDOFF_DIR)/$(1).pins.csv: \
    $(call content,$(call handoff_pins_inputs,$(RELEASE)/$(1),$(call release_layout,$(1)).def)) \
    $(call content_command,$(RELEASE_HANDOFF_DIR)/$(1).pins.csv,$(call handoff_pins_command,$(RELEASE)/$(1),$(call release_layout,$(1)).def))
	$$(call handoff_pins_command,$(RELEASE)/$(1),$(call release_layout,$(1)).def) --out $$@.new
	@mv $$@.new $$@
endef
$(foreach view,$(RELEASE_VIEWS),$(eval $(call release_view,$(view))))

# Gather both revisions' views, and fail on any that is missing or empty
RELEASE_HANDOFF_FILES := $(foreach view,$(RELEASE_VIEWS),$(call release_view_files,$(view)))
.PHONY: handoff
handoff: $(RELEASE_HANDOFF_FILES)
	@for file in $^; do \
	  test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; \
	done
	@ls -l $^
	@echo "handoff: $(words $^) files in $(RELEASE_HANDOFF_DIR)"

# Continuous integration
.PHONY: ci
ci:
	bash .ci/run
