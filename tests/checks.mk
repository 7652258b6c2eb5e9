# Project checks beyond sign-off

CHECK_PYTHON ?= python3
CHECK_LEVELS := ldpc_engine ldpc_edge ldpc_top
CHECK_PARTITIONS := ldpc_engine ldpc_edge

# Kit cell models, of the RVT flavor only, which the scan check renames for the others
KIT_CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
KIT_SEQUENTIAL_MODELS := $(filter %_SEQ_RVT_TT_220101.v,$(KIT_CELL_MODELS))

# Final layout of each level
# Each can be pointed elsewhere on the command line, as CHECK_NETLIST_ldpc_engine=FILE.
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_NETLIST_$(level) ?= build/$(level)/route/$(level).v))
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_DEF_$(level) ?= build/$(level)/route/$(level).def))

# Four-state run of the whole RTL from an unknown start
.PHONY: check-four-state check-four-state-test
check-four-state:
	$(CHECK_PYTHON) scripts/check_four_state.py --simulator "$(SIM_RTL)" \
	  $(foreach model,$(KIT_SEQUENTIAL_MODELS),--cell-models $(model)) --work build/checks_four_state

check-four-state-test:
	$(CHECK_PYTHON) tests/test_four_state.py --simulator "$(SIM_RTL)" \
	  $(foreach model,$(KIT_SEQUENTIAL_MODELS),--cell-models $(model)) --work build/checks_four_state/cases

# Scan shift through every chain of a level's netlist
# The top runs with the partitions' netlists, since its chains pass through them. No check names a
# layout as a prerequisite, so that each judges the layout as it stands and fails if it is missing.
CHECK_SCAN_PARTITIONS_ldpc_top := $(foreach level,$(CHECK_PARTITIONS),$(CHECK_NETLIST_$(level)))
define check_scan_level
.PHONY: check-scan-$(1)
check-scan-$(1):
	$(CHECK_PYTHON) scripts/check_scan_shift.py $(1) --netlist $(CHECK_NETLIST_$(1)) \
	  $(foreach netlist,$(CHECK_SCAN_PARTITIONS_$(1)),--partition $(netlist)) \
	  --simulator "$(SIM_GATES)" $(foreach model,$(KIT_CELL_MODELS),--cell-models $(model)) \
	  $(foreach model,$(MACRO_MODELS),--macro-models $(model)) --work build/checks_scan/$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_scan_level,$(level))))

.PHONY: check-scan check-scan-test
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

check-scan-test:
	$(CHECK_PYTHON) tests/test_scan_shift.py ldpc_engine --netlist $(CHECK_NETLIST_ldpc_engine) \
	  --simulator "$(SIM_GATES)" $(foreach model,$(KIT_CELL_MODELS),--cell-models $(model)) \
	  $(foreach model,$(MACRO_MODELS),--macro-models $(model)) --work build/checks_scan/cases_ldpc_engine

# Cycle-level model of the window step
.PHONY: check-schedule check-schedule-test
check-schedule:
	$(CHECK_PYTHON) scripts/check_schedule.py

check-schedule-test:
	$(CHECK_PYTHON) tests/test_check_schedule.py

# SLVT share of each level's final layout, together or one level alone
.PHONY: check-vt-share check-vt-share-test $(addprefix check-vt-share-,$(CHECK_LEVELS))
check-vt-share:
	$(CHECK_PYTHON) scripts/check_vt_share.py $(foreach level,$(CHECK_LEVELS),$(level)=$(CHECK_DEF_$(level)))

$(foreach level,$(CHECK_LEVELS),$(eval check-vt-share-$(level): ; \
  $(CHECK_PYTHON) scripts/check_vt_share.py $(level)=$(CHECK_DEF_$(level))))

check-vt-share-test:
	$(CHECK_PYTHON) tests/test_check_vt_share.py ldpc_edge --netlist $(CHECK_NETLIST_ldpc_edge) \
	  --def $(CHECK_DEF_ldpc_edge) --work build/checks_vt_share/cases_ldpc_edge

# Flat timing across the hierarchy at the slow and fast corners
# The same session measures clock insertion per level and the skew between boundary registers.
# Sign-off writes each level's final netlist and parasitics into its own folder, which can be
# pointed elsewhere as CHECK_SIGNOFF_ldpc_engine=FOLDER. A partition is also timed alone.
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_SIGNOFF_$(level) ?= build/signoff/$(level)))
FLAT_CORNERS := --corner "SS=$(LIB_SS) $(MACRO_LIBS)" --corner "FF=$(LIB_FF) $(MACRO_LIBS)"
FLAT_BLOCKS_ldpc_top := $(foreach engine,0 1 2 3,--block u_engine_$(engine)=$(CHECK_SIGNOFF_ldpc_engine)) \
  --block u_edge=$(CHECK_SIGNOFF_ldpc_edge)
define check_flat_level
.PHONY: check-flat-timing-$(1)
check-flat-timing-$(1):
	$(CHECK_PYTHON) scripts/check_flat_timing.py $(1) --layout $(CHECK_SIGNOFF_$(1)) $(FLAT_BLOCKS_$(1)) \
	  --sdc $(SDC_$(1)_func) $(FLAT_CORNERS) --timer "$(FLAT_TIMER)" --work build/checks_flat_timing/$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_flat_level,$(level))))

.PHONY: check-flat-timing check-flat-timing-test
check-flat-timing: check-flat-timing-ldpc_top

check-flat-timing-test:
	$(CHECK_PYTHON) tests/test_flat_timing.py --edge $(CHECK_SIGNOFF_ldpc_edge) --engine $(CHECK_SIGNOFF_ldpc_engine) \
	  --sdc $(SDC_ldpc_edge_func) $(FLAT_CORNERS) --timer "$(FLAT_TIMER)" --work build/checks_flat_timing/cases

# Reduced outline of the top, checked as the base top is, on its own layout and sign-off folder
CHECK_NETLIST_ldpc_top_reduced ?= build/ldpc_top_reduced/route/ldpc_top.v
CHECK_DEF_ldpc_top_reduced ?= build/ldpc_top_reduced/route/ldpc_top.def
CHECK_SIGNOFF_ldpc_top_reduced ?= build/signoff/ldpc_top_reduced
.PHONY: check-scan-ldpc_top_reduced check-vt-share-ldpc_top_reduced check-flat-timing-ldpc_top_reduced
check-scan-ldpc_top_reduced:
	$(CHECK_PYTHON) scripts/check_scan_shift.py ldpc_top --netlist $(CHECK_NETLIST_ldpc_top_reduced) \
	  $(foreach netlist,$(CHECK_SCAN_PARTITIONS_ldpc_top),--partition $(netlist)) \
	  --simulator "$(SIM_GATES)" $(foreach model,$(KIT_CELL_MODELS),--cell-models $(model)) \
	  $(foreach model,$(MACRO_MODELS),--macro-models $(model)) --work build/checks_scan/ldpc_top_reduced

check-vt-share-ldpc_top_reduced:
	$(CHECK_PYTHON) scripts/check_vt_share.py ldpc_top=$(CHECK_DEF_ldpc_top_reduced)

check-flat-timing-ldpc_top_reduced:
	$(CHECK_PYTHON) scripts/check_flat_timing.py ldpc_top --layout $(CHECK_SIGNOFF_ldpc_top_reduced) $(FLAT_BLOCKS_ldpc_top) \
	  --sdc $(SDC_ldpc_top_func) $(FLAT_CORNERS) --timer "$(FLAT_TIMER)" --work build/checks_flat_timing/ldpc_top_reduced

# Pins that the reduced outline keeps: every pin but the east ones by layer and coordinate, and
# the east ones on the new edge in their order
.PHONY: check-kept-pins check-kept-pins-test
check-kept-pins:
	$(CHECK_PYTHON) scripts/check_kept_pins.py --base $(CHECK_DEF_ldpc_top) --reduced $(CHECK_DEF_ldpc_top_reduced)

check-kept-pins-test:
	$(CHECK_PYTHON) tests/test_check_kept_pins.py --base $(CHECK_DEF_ldpc_top) --reduced $(CHECK_DEF_ldpc_top_reduced) \
	  --work build/checks_kept_pins/cases

CHECKS_REDUCED := check-scan-ldpc_top_reduced check-vt-share-ldpc_top_reduced check-flat-timing-ldpc_top_reduced check-kept-pins

# Release 1.1 tops, the snapshot ECO on each revision's routed release 1.0 top
# Each is checked as its revision's release 1.0 top is, on its own layout and sign-off folder.
SNAPSHOT_TOPS := ldpc_top_snapshot ldpc_top_reduced_snapshot
SNAPSHOT_START_ldpc_top_snapshot := ldpc_top
SNAPSHOT_START_ldpc_top_reduced_snapshot := ldpc_top_reduced
$(foreach top,$(SNAPSHOT_TOPS),$(eval CHECK_NETLIST_$(top) ?= build/$(top)/route/ldpc_top.v))
$(foreach top,$(SNAPSHOT_TOPS),$(eval CHECK_DEF_$(top) ?= build/$(top)/route/ldpc_top.def))
$(foreach top,$(SNAPSHOT_TOPS),$(eval CHECK_SIGNOFF_$(top) ?= build/signoff/$(top)))

# Floorplan items of a final layout
# The reserved bands and the east strip of the reduced outline are measured on the base die.
FLOORPLAN_BASE_ldpc_top_reduced_snapshot := --base $(CHECK_DEF_ldpc_top)

define check_snapshot_top
.PHONY: check-scan-$(1) check-vt-share-$(1) check-flat-timing-$(1) $(1)-check-floorplan check-frozen-pins-$(1)
check-scan-$(1):
	$(CHECK_PYTHON) scripts/check_scan_shift.py ldpc_top --netlist $(CHECK_NETLIST_$(1)) \
	  $(foreach netlist,$(CHECK_SCAN_PARTITIONS_ldpc_top),--partition $(netlist)) \
	  --simulator "$(SIM_GATES)" $(foreach model,$(KIT_CELL_MODELS),--cell-models $(model)) \
	  $(foreach model,$(MACRO_MODELS),--macro-models $(model)) --work build/checks_scan/$(1)

check-vt-share-$(1):
	$(CHECK_PYTHON) scripts/check_vt_share.py ldpc_top=$(CHECK_DEF_$(1))

check-flat-timing-$(1):
	$(CHECK_PYTHON) scripts/check_flat_timing.py ldpc_top --layout $(CHECK_SIGNOFF_$(1)) $(FLAT_BLOCKS_ldpc_top) \
	  --sdc $(SDC_ldpc_top_func) $(FLAT_CORNERS) --timer "$(FLAT_TIMER)" --work build/checks_flat_timing/$(1)

$(1)-check-floorplan:
	$(CHECK_PYTHON) scripts/check_floorplan.py ldpc_top --placed $(CHECK_DEF_$(1)) $(FLOORPLAN_BASE_$(1)) \
	  $(foreach lef,$(call layout_lefs,ldpc_top),--lef $(lef))

check-frozen-pins-$(1):
	$(CHECK_PYTHON) scripts/check_frozen_pins.py --before $(CHECK_DEF_$(SNAPSHOT_START_$(1))) --after $(CHECK_DEF_$(1))
endef
$(foreach top,$(SNAPSHOT_TOPS),$(eval $(call check_snapshot_top,$(top))))

# The reduced 1.1 top's pins against the base's of release 1.0, as for the reduced 1.0 top
.PHONY: check-kept-pins-ldpc_top_reduced_snapshot
check-kept-pins-ldpc_top_reduced_snapshot:
	$(CHECK_PYTHON) scripts/check_kept_pins.py --base $(CHECK_DEF_ldpc_top) --reduced $(CHECK_DEF_ldpc_top_reduced_snapshot)

# Read copy runs of the patched testbench, which sign-off simulates in coverage and mutants alone
# The test runs them on the release 1.0 RTL, which has no read copy, and sees every run fail.
HOLD_RUNS := --run "+test=hold_sets +case=hold_interval_1" --run "+test=hold_sets +case=hold_interval_2" \
  --run "+test=hold_resets +case=hold_interval_1" --run "+test=hold_readers +case=hold_interval_1"
SNAPSHOT_BENCH := $(addprefix $(SNAPSHOT_SOURCE)/tb/,ldpc_tb_protocol.sv ldpc_tb.sv)
.PHONY: check-hold-runs check-hold-runs-test
check-hold-runs: $(SNAPSHOT_SOURCE)/patched
	$(CHECK_PYTHON) scripts/check_bench_runs.py --simulator "$(SIM_RTL)" --design designs/ldpc_top_snapshot.json \
	  $(foreach model,$(KIT_SEQUENTIAL_MODELS),--cell-models $(model)) \
	  $(HOLD_RUNS) --work build/checks_hold_runs

check-hold-runs-test: $(SNAPSHOT_SOURCE)/patched
	$(CHECK_PYTHON) scripts/check_bench_runs.py --simulator "$(SIM_RTL)" --design designs/ldpc_top.json \
	  $(foreach model,$(KIT_SEQUENTIAL_MODELS),--cell-models $(model)) \
	  $(foreach file,$(SNAPSHOT_BENCH),--bench-file $(file)) $(HOLD_RUNS) --expect fail \
	  --work build/checks_hold_runs/release_1_0

# Four-state run of the patched copy of the RTL, which both 1.1 tops share
.PHONY: check-four-state-ldpc_top_snapshot
check-four-state-ldpc_top_snapshot: $(SNAPSHOT_SOURCE)/patched
	$(CHECK_PYTHON) scripts/check_four_state.py --simulator "$(SIM_RTL)" --design designs/ldpc_top_snapshot.json \
	  $(foreach model,$(KIT_SEQUENTIAL_MODELS),--cell-models $(model)) --work build/checks_four_state/ldpc_top_snapshot

.PHONY: check-frozen-pins-test
check-frozen-pins-test:
	$(CHECK_PYTHON) tests/test_check_frozen_pins.py --before $(CHECK_DEF_ldpc_top) --after $(CHECK_DEF_ldpc_top_snapshot) \
	  --work build/checks_frozen_pins/cases

# The floorplan check seen failing on bad copies of both 1.1 tops' final layouts
.PHONY: check-floorplan-final-test
check-floorplan-final-test:
	$(CHECK_PYTHON) tests/test_check_floorplan_final.py --layout $(CHECK_DEF_ldpc_top_snapshot) \
	  --reduced $(CHECK_DEF_ldpc_top_reduced_snapshot) --base $(CHECK_DEF_ldpc_top) \
	  $(foreach lef,$(call layout_lefs,ldpc_top),--lef $(lef))

CHECKS_SNAPSHOT := check-four-state-ldpc_top_snapshot check-hold-runs check-kept-pins-ldpc_top_reduced_snapshot \
  equivalence-ldpc_top_snapshot equivalence-placed-ldpc_top_snapshot equivalence-placed-ldpc_top_reduced_snapshot \
  $(foreach top,$(SNAPSHOT_TOPS),check-scan-$(top) check-vt-share-$(top) check-flat-timing-$(top) \
  $(top)-check-floorplan check-frozen-pins-$(top))

# Release 1.2 tops, the metal change on each revision's routed release 1.1 top
# Each is checked as the 1.1 tops are, its pins against its 1.1 start's.
METAL_TOPS := ldpc_top_metal ldpc_top_reduced_metal
SNAPSHOT_START_ldpc_top_metal := ldpc_top_snapshot
SNAPSHOT_START_ldpc_top_reduced_metal := ldpc_top_reduced_snapshot
FLOORPLAN_BASE_ldpc_top_reduced_metal := --base $(CHECK_DEF_ldpc_top)
$(foreach top,$(METAL_TOPS),$(eval CHECK_NETLIST_$(top) ?= build/$(top)/route/ldpc_top.v))
$(foreach top,$(METAL_TOPS),$(eval CHECK_DEF_$(top) ?= build/$(top)/route/ldpc_top.def))
$(foreach top,$(METAL_TOPS),$(eval CHECK_SIGNOFF_$(top) ?= build/signoff/$(top)))
$(foreach top,$(METAL_TOPS),$(eval $(call check_snapshot_top,$(top))))

.PHONY: check-kept-pins-ldpc_top_reduced_metal
check-kept-pins-ldpc_top_reduced_metal:
	$(CHECK_PYTHON) scripts/check_kept_pins.py --base $(CHECK_DEF_ldpc_top) --reduced $(CHECK_DEF_ldpc_top_reduced_metal)

# Four-state run of the metal copy of the RTL, base outline
.PHONY: check-four-state-ldpc_top_metal
check-four-state-ldpc_top_metal: $(METAL_SOURCE)/patched
	$(CHECK_PYTHON) scripts/check_four_state.py --simulator "$(SIM_RTL)" --design designs/ldpc_top_metal.json \
	  $(foreach model,$(KIT_SEQUENTIAL_MODELS),--cell-models $(model)) --work build/checks_four_state/ldpc_top_metal

# The change lists seen failing on layouts with a moved cell, a moved wire of a kept net, a
# changed grid net and a changed M8 shape
.PHONY: check-metal-changes-test
check-metal-changes-test:
	$(CHECK_PYTHON) tests/test_metal_changes.py --python $(or $(PYTHON_EXE),python3) --work build/checks_metal_changes

CHECKS_METAL := check-four-state-ldpc_top_metal check-kept-pins-ldpc_top_reduced_metal \
  $(foreach top,$(METAL_TOPS),equivalence-$(top) equivalence-placed-$(top) check-scan-$(top) check-vt-share-$(top) \
  check-flat-timing-$(top) $(top)-check-floorplan check-frozen-pins-$(top) build/$(top)/route/changes.txt)

# Pins of both tops against release 1.2's pin table, where each pin keeps its place and layer
# The test spoils one pin or the die at a time in copies of each top's DEF and sees the check fail.
RELEASE_PINS := tests/cases/pins/release_1_2.csv
.PHONY: check-release-pins check-release-pins-test
check-release-pins:
	$(CHECK_PYTHON) scripts/check_frozen_pins.py --table $(RELEASE_PINS) --revision base --after $(CHECK_DEF_ldpc_top)
	$(CHECK_PYTHON) scripts/check_frozen_pins.py --table $(RELEASE_PINS) --revision reduced --after $(CHECK_DEF_ldpc_top_reduced)

check-release-pins-test:
	$(CHECK_PYTHON) tests/test_check_frozen_pins.py --table $(RELEASE_PINS) --revision base --after $(CHECK_DEF_ldpc_top) \
	  --work build/checks_frozen_pins/release_base
	$(CHECK_PYTHON) tests/test_check_frozen_pins.py --table $(RELEASE_PINS) --revision reduced \
	  --after $(CHECK_DEF_ldpc_top_reduced) --work build/checks_frozen_pins/release_reduced

# Spare sites and revision cells of both tops, listed for the integration notes
# The list fails on a spare or revision cell that is missing, a revision cell beyond 10 um of
# the read multiplexer's centre, or one of them that the reduced top moved. Its test spoils one
# cell at a time in copies of the DEFs.
SPARE_SITES := build/ldpc_top/place/ldpc_top.spares
spare_table_inputs = --sites $(SPARE_SITES) $(foreach lef,$(call layout_lefs,ldpc_top),--lef $(lef))
.PHONY: check-spares check-spares-test
check-spares:
	$(CHECK_PYTHON) scripts/spare_table.py --def $(CHECK_DEF_ldpc_top) --reduced $(CHECK_DEF_ldpc_top_reduced) \
	  $(spare_table_inputs) --out build/ldpc_top/route/spares.rst

check-spares-test:
	$(CHECK_PYTHON) tests/test_spare_table.py --def $(CHECK_DEF_ldpc_top) --reduced $(CHECK_DEF_ldpc_top_reduced) \
	  $(spare_table_inputs) --work build/checks_spares

# Groups
# The quick checks need no layout and run in CI, with the tests that see them fail.
.PHONY: checks checks-quick checks-test
checks-quick: check-four-state check-schedule check-four-state-test check-schedule-test
checks: check-four-state check-schedule check-scan check-vt-share check-flat-timing $(CHECKS_REDUCED) $(CHECKS_SNAPSHOT) $(CHECKS_METAL) \
  check-release-pins check-spares \
  ldpc_engine-check-floorplan ldpc_edge-check-floorplan ldpc_top-check-floorplan ldpc_top-ir ldpc_top_reduced-ir
checks-test: check-four-state-test check-schedule-test check-scan-test check-vt-share-test check-flat-timing-test \
  check-kept-pins-test check-floorplan-test ldpc_top-ir-test check-frozen-pins-test \
  check-floorplan-final-test check-hold-runs-test check-metal-changes-test check-release-pins-test \
  check-spares-test
