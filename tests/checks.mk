# Project checks beyond sign-off

CHECK_PYTHON ?= python3
CHECK_LEVELS := ldpc_engine ldpc_edge ldpc_top
CHECK_PARTITIONS := ldpc_engine ldpc_edge

# Kit cell models, of the RVT flavor only, which the scan check renames for the others
# The RTL instantiates flops, and the ties and AND gates of the mask revision register.
KIT_CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
KIT_RTL_MODELS := $(sort $(wildcard $(addprefix $(KIT_CELL_MODEL_DIR)/asap7sc7p5t_,SEQ_RVT_*.v SIMPLE_RVT_*.v)))

# Final layout of each level
# Each can be pointed elsewhere on the command line, as CHECK_NETLIST_ldpc_engine=FILE.
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_NETLIST_$(level) ?= build/$(level)/route/$(level).v))
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_DEF_$(level) ?= build/$(level)/route/$(level).def))

# Four-state run of the whole RTL from an unknown start
.PHONY: check-four-state check-four-state-test
check-four-state:
	$(CHECK_PYTHON) scripts/check_four_state.py --simulator "$(SIM_RTL)" \
	  $(foreach model,$(KIT_RTL_MODELS),--cell-models $(model)) --work build/checks_four_state

check-four-state-test:
	$(CHECK_PYTHON) tests/test_four_state.py --simulator "$(SIM_RTL)" \
	  $(foreach model,$(KIT_RTL_MODELS),--cell-models $(model)) --work build/checks_four_state/cases

# Register transfers across core resets
.PHONY: check-register-reset check-register-reset-test
check-register-reset:
	$(CHECK_PYTHON) scripts/check_register_reset.py --simulator "$(SIM_RTL)" \
	  $(foreach model,$(KIT_RTL_MODELS),--cell-models $(model)) --work build/checks_register_reset

check-register-reset-test:
	$(CHECK_PYTHON) tests/test_register_reset.py --simulator "$(SIM_RTL)" \
	  $(foreach model,$(KIT_RTL_MODELS),--cell-models $(model)) --work build/checks_register_reset/cases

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

# Power baseline figures from this build's sign-off runs
.PHONY: power-baseline power-baseline-test
power-baseline:
	$(CHECK_PYTHON) scripts/power_baseline.py --build build --kit-lef $(KIT_LEF_DIR) --kit-lib $(KIT_LIB_DIR) \
	  --output build/power_baseline/figures.rst

power-baseline-test:
	$(CHECK_PYTHON) tests/test_power_baseline.py --build build --kit-lef $(KIT_LEF_DIR) --kit-lib $(KIT_LIB_DIR) \
	  --work build/checks_power_baseline

checks: power-baseline
checks-test: power-baseline-test

# Register file additions to the partitions' power, so that the drop charges each at least 3 mW
# The check compares each partition's configuration with the figures that its sign-off run needs.
# The update runs the partition's power alone and writes the figures into its configuration, which
# is then committed and signed off in full.
POWER_ADDITION_DIR := build/power_additions
.PHONY: power-additions power-additions-update power-additions-test
power-additions:
	$(foreach level,$(CHECK_PARTITIONS),$(CHECK_PYTHON) scripts/macro_addition.py $(level) --report build/signoff/$(level) --check \
	  || failed=1;) test -z "$$failed"

power-additions-update:
	$(foreach level,$(CHECK_PARTITIONS),signoff run signoff/$(level).toml -j $(SIGNOFF_JOBS) --only power \
	  --out $(POWER_ADDITION_DIR)/$(level) && \
	  $(CHECK_PYTHON) scripts/macro_addition.py $(level) --report $(POWER_ADDITION_DIR)/$(level) --update &&) true

power-additions-test:
	$(CHECK_PYTHON) tests/test_macro_addition.py --build build --work build/checks_power_additions

checks: power-additions
checks-test: power-additions-test

# Power of each engine copy at the top
# The engine's own sign-off run measures u_engine_0, the copy that its design file names. Each
# other copy gets a design file and a configuration that differ from the engine's in that alone,
# and a power run on the engine's layout as it stands, which follows each new run of the engine.
ENGINE_COPIES := 1 2 3
ENGINE_COPY_DIR := build/power_engines
ENGINE_COPY_CONFIGS := $(foreach copy,$(ENGINE_COPIES),$(ENGINE_COPY_DIR)/u_engine_$(copy)/ldpc_engine.toml)
ENGINE_COPY_REPORTS := $(foreach copy,$(ENGINE_COPIES),$(ENGINE_COPY_DIR)/u_engine_$(copy)/signoff/report.json)
$(ENGINE_COPY_CONFIGS): $(ENGINE_COPY_DIR)/u_engine_%/ldpc_engine.toml: designs/ldpc_engine.json \
    signoff/ldpc_engine.toml scripts/engine_copy.py
	$(CHECK_PYTHON) scripts/engine_copy.py --copy $* --folder $(@D)

$(ENGINE_COPY_REPORTS): $(ENGINE_COPY_DIR)/u_engine_%/signoff/report.json: $(ENGINE_COPY_DIR)/u_engine_%/ldpc_engine.toml \
    build/signoff/ldpc_engine/report.json
	signoff run $< -j $(SIGNOFF_JOBS) --only power --out $(@D) > $(@D).log 2>&1 || { tail -5 $(@D).log; rm -f $@; exit 1; }
	@grep -h "^figures:\|^SIGNOFF" $(@D).log

.PHONY: power-engines
power-engines: $(ENGINE_COPY_REPORTS)

# Each top's charge for a partition, its logic over the steady span and 3 mW a register file
.PHONY: check-top-macro-mw check-top-macro-mw-test
check-top-macro-mw:
	$(CHECK_PYTHON) scripts/check_top_macro_mw.py --build build

check-top-macro-mw-test:
	$(CHECK_PYTHON) tests/test_top_macro_mw.py --build build --work build/checks_top_macro_mw

# Decoder power and logic power against release 1.3's targets, with the four engines measured
.PHONY: check-power-targets check-power-targets-test
check-power-targets: $(ENGINE_COPY_REPORTS)
	$(CHECK_PYTHON) scripts/check_power_targets.py --build build

check-power-targets-test: $(ENGINE_COPY_REPORTS)
	$(CHECK_PYTHON) tests/test_power_targets.py --build build --work build/checks_power_targets

# Register file clock edges against their ports' accesses, and the clock gates' enable duty
.PHONY: check-macro-clocks check-macro-clocks-test
check-macro-clocks:
	$(CHECK_PYTHON) scripts/check_macro_clocks.py --build build --output build/power_clocks/clocks.rst

check-macro-clocks-test:
	$(CHECK_PYTHON) tests/test_macro_clocks.py --build build --work build/checks_macro_clocks

checks: check-top-macro-mw check-power-targets check-macro-clocks
checks-test: check-top-macro-mw-test check-power-targets-test check-macro-clocks-test

# Power recovery of release 1.3 step 2 against the baseline's sign-off build
# The baseline is step 1's release build, linked as build/baseline or given on the command line,
# with its commit and its engine copies. Step 1's layouts predate the macro clock figures, so
# POWER_RECOVERY_BASELINE_CLOCKS can name a folder of LEVEL.route.macro_clocks measured on them.
# The figures are a record for runs/, so neither target is part of make checks.
POWER_RECOVERY_BASELINE ?= build/baseline
POWER_RECOVERY_BASELINE_COMMIT ?= 035c557
POWER_RECOVERY_BASELINE_COPIES ?= $(POWER_RECOVERY_BASELINE)/power_engines
POWER_RECOVERY_BASELINE_CLOCKS ?=
power_recovery_inputs = --baseline $(POWER_RECOVERY_BASELINE) --baseline-files $(POWER_RECOVERY_BASELINE_COMMIT) \
  --baseline-copies $(POWER_RECOVERY_BASELINE_COPIES) \
  $(if $(POWER_RECOVERY_BASELINE_CLOCKS),--baseline-macro-clocks $(POWER_RECOVERY_BASELINE_CLOCKS)) \
  --kit-lef $(KIT_LEF_DIR)
.PHONY: power-recovery power-recovery-test
power-recovery:
	$(CHECK_PYTHON) scripts/power_recovery.py $(power_recovery_inputs) --build build \
	  --output build/power_recovery/figures.rst

power-recovery-test:
	$(CHECK_PYTHON) tests/test_power_recovery.py $(power_recovery_inputs) --build build --work build/checks_power_recovery

checks-test: power-recovery-test

# Power of release 1.4's 1.1 GHz speed grade against release 1.3's release build at 1.0 GHz
# SPEED_GRADE_BASELINE names that build folder, whose power_engines hold its engine copies and
# whose partitions' route folders hold its register-file clock figures. SPEED_GRADE_BASELINE_FILES
# is its repository checkout, or its release commit. Each side counts its power over its own
# workload run and window. The figures are a record for runs/, so the target is not part of
# make checks.
SPEED_GRADE_BASELINE_FILES ?= 7d89a2d
.PHONY: power-speed-grade
power-speed-grade:
	$(if $(SPEED_GRADE_BASELINE),,$(error SPEED_GRADE_BASELINE is unset: give it release 1.3's release build folder))
	$(CHECK_PYTHON) scripts/power_recovery.py --baseline $(SPEED_GRADE_BASELINE) \
	  --baseline-files $(SPEED_GRADE_BASELINE_FILES) --build build --speed-grade \
	  --labels "release 1.3 at 1.0 GHz" "release 1.4 at 1.1 GHz" --kit-lef $(KIT_LEF_DIR) \
	  --output build/power_speed_grade/figures.rst

# Sign-off drop of both tops against release 1.2's, with each rail's worst places
.PHONY: drop-compare drop-compare-test
drop-compare:
	$(CHECK_PYTHON) scripts/drop_compare.py --build build

drop-compare-test:
	$(CHECK_PYTHON) tests/test_drop_compare.py --build build --work build/checks_drop_compare

checks: drop-compare
checks-test: drop-compare-test

# Clock tree power of each partition's sign-off power run, by level and cell
.PHONY: clock-tree-power clock-tree-power-test
clock-tree-power:
	$(foreach level,$(CHECK_PARTITIONS),$(CHECK_PYTHON) scripts/clock_tree_power.py build/signoff/$(level) &&) true

clock-tree-power-test:
	$(CHECK_PYTHON) tests/test_clock_tree_power.py --work build/checks_clock_tree_power

checks-test: clock-tree-power-test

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

# Floorplan items of each top's final layout
# The reserved bands and the east strip of the reduced outline are measured on the base die.
FINAL_TOPS := ldpc_top ldpc_top_reduced
FLOORPLAN_BASE_ldpc_top_reduced := --base $(CHECK_DEF_ldpc_top)
define check_final_floorplan
.PHONY: check-floorplan-final-$(1)
check-floorplan-final-$(1):
	$(CHECK_PYTHON) scripts/check_floorplan.py ldpc_top --placed $(CHECK_DEF_$(1)) $(FLOORPLAN_BASE_$(1)) \
	  $(foreach lef,$(call layout_lefs,ldpc_top),--lef $(lef))
endef
$(foreach top,$(FINAL_TOPS),$(eval $(call check_final_floorplan,$(top))))

# The floorplan check seen failing on bad copies of both tops' final layouts
.PHONY: check-floorplan-final-test
check-floorplan-final-test:
	$(CHECK_PYTHON) tests/test_check_floorplan_final.py --layout $(CHECK_DEF_ldpc_top) \
	  --reduced $(CHECK_DEF_ldpc_top_reduced) --base $(CHECK_DEF_ldpc_top) \
	  $(foreach lef,$(call layout_lefs,ldpc_top),--lef $(lef))

# The reserved band check seen failing on a band laid twice and on an M7 strap inside a band
.PHONY: check-bands-test
check-bands-test:
	$(CHECK_PYTHON) tests/test_check_bands.py --floorplan build/ldpc_top/floorplan/ldpc_top.def --python $(PYTHON_EXE) \
	  --work build/checks_bands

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
checks-quick: check-four-state check-schedule check-register-reset check-four-state-test check-schedule-test \
  check-register-reset-test
checks: check-four-state check-schedule check-register-reset check-scan check-vt-share check-flat-timing $(CHECKS_REDUCED) \
  $(addprefix check-floorplan-final-,$(FINAL_TOPS)) \
  ldpc_engine-check-floorplan ldpc_edge-check-floorplan ldpc_top-check-floorplan ldpc_top-ir ldpc_top_reduced-ir \
  check-release-pins check-spares
checks-test: check-four-state-test check-schedule-test check-register-reset-test check-scan-test check-vt-share-test check-flat-timing-test \
  check-kept-pins-test check-floorplan-test check-floorplan-final-test check-bands-test ldpc_top-ir-test \
  check-release-pins-test check-spares-test
