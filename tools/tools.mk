# Tool commands

# Commands that CI expects on the path
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

.PHONY: tool-commands
tool-commands:
	@echo $(TOOL_COMMANDS)

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1800

# Synthesis of one level at the slow corner
# The netlist goes where layout reads it; logs, reports, stages and the reference stay in build/synth_LEVEL.
# A level whose top module has another name, such as an ECO stage's revision of the top, sets
# TOP_LEVEL, and one that defines macros for its sources sets DEFINES_LEVEL.
synth_top = $(or $(TOP_$(1)),$(1))
synth_command = SYNTH_TOP=$(call synth_top,$(1)) SYNTH_SOURCES="$(SOURCES_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
  $(if $(DEFINES_$(1)),SYNTH_DEFINES="$(DEFINES_$(1))") \
  SYNTH_SDC=$(SDC_$(1)_func) SYNTH_NETLIST=$(NETLIST_$(1)) SYNTH_WORK=build/synth_$(1) SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_LIBS="$(LIB_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
  $(SYNTH) $(SYNTH_SCRIPT)
equivalence_command = EQ_TOP=$(call synth_top,$(1)) EQ_CLOCKS="$(CLOCKS_$(1))" EQ_RESETS="$(RESETS_$(1))" \
  EQ_WORK=build/synth_$(1)/eqcheck EQ_REFERENCE=build/synth_$(1)/reference.v EQ_FINDINGS=build/synth_$(1)/reference.findings \
  EQ_NETLIST=$(NETLIST_$(1)) EQ_STAGES=build/synth_$(1)/stages \
  EQ_LIBS="$(LIB_SS) $(MACRO_LIBS)" EQ_THREADS=$(EQUIV_THREADS) EQ_BUDGET_S=$(EQUIV_BUDGET_S) \
  bash $(EQUIV_SCRIPT)

define synth_rules
$(NETLIST_$(1)): $(call content,$(SOURCES_$(1)) $(SDC_$(1)_func) $(SYNTH_SCRIPT)) \
    $(call content_command,$(NETLIST_$(1)),$(call synth_command,$(1)))
	@mkdir -p $$(dir $$@) build/synth_$(1)
	@echo "synthesis: $(1)"
	@$(call synth_command,$(1)) > build/synth_$(1)/synth.log 2>&1 \
	  || { tail -20 build/synth_$(1)/synth.log; echo "synthesis: $(1) FAIL"; exit 1; }
	@grep -h "FLOW-040" build/synth_$(1)/synth.log || true
	@echo "synthesis: $(1) done"

build/synth_$(1)/equivalent: $(call content,$(NETLIST_$(1)) $(EQUIV_SCRIPT)) \
    $(call content_command,build/synth_$(1)/equivalent,$(call equivalence_command,$(1)))
	@rm -f $$@
	@$(call equivalence_command,$(1))
	@touch $$@
endef
# The Makefile makes the same rules for the ECO stages' levels once it has read their files.
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Equivalence of a placed netlist, with scan stitched
# Scan enable is held low, and the scan outputs, which only the netlist drives, leave both designs.
# The check takes its hints from the level's synthesis, so it follows that synthesis.
reference_scan_command = $(SYNTH) ref --top $(call synth_top,$(1)) $(foreach lib,$(LIB_SS) $(MACRO_LIBS),--lib $(lib)) \
  $(foreach module,$(BLACKBOXES_$(1)),--blackbox $(module)) $(foreach name,$(DEFINES_$(1)),-D $(name)) --remove-port scan_out \
  --findings build/synth_$(1)/reference_scan.findings -o build/synth_$(1)/reference_scan.v $(SOURCES_$(1))
placed_equivalence_command = EQ_TOP=$(call synth_top,$(1)) EQ_CLOCKS="$(CLOCKS_$(1))" EQ_RESETS="$(RESETS_$(1))" \
  EQ_WORK=build/synth_$(1)/eqcheck_placed EQ_REFERENCE=build/synth_$(1)/reference_scan.v \
  EQ_FINDINGS=build/synth_$(1)/reference_scan.findings EQ_NETLIST=$(PLACED_NETLIST_$(1)) \
  EQ_STAGES=build/synth_$(or $(SYNTH_LEVEL_$(1)),$(1))/stages EQ_CONSTANTS="{scan_en: 0}" EQ_DROP_PORTS=scan_out \
  EQ_LIBS="$(LIB_SS) $(MACRO_LIBS)" EQ_THREADS=$(EQUIV_THREADS) EQ_BUDGET_S=$(EQUIV_BUDGET_S) \
  bash $(EQUIV_SCRIPT)

define placed_rules
build/synth_$(1)/reference_scan.v: $(call content,$(SOURCES_$(1))) \
    $(call content_command,build/synth_$(1)/reference_scan.v,$(call reference_scan_command,$(1)))
	@mkdir -p $$(dir $$@)
	@$(call reference_scan_command,$(1)) > build/synth_$(1)/reference_scan.log 2>&1 \
	  || { tail -20 build/synth_$(1)/reference_scan.log; exit 1; }

build/synth_$(1)/placed_equivalent: $(call content,$(PLACED_NETLIST_$(1)) build/synth_$(1)/reference_scan.v $(EQUIV_SCRIPT) \
    $(NETLIST_$(or $(SYNTH_LEVEL_$(1)),$(1)))) \
    $(call content_command,build/synth_$(1)/placed_equivalent,$(call placed_equivalence_command,$(1)))
	@rm -f $$@
	@$(call placed_equivalence_command,$(1))
	@touch $$@
endef
# A level that shares another's synthesis, such as a second revision of an ECO, sets SYNTH_LEVEL_LEVEL.
$(foreach level,$(LEVELS),$(eval $(call placed_rules,$(level))))

# Placement and routing
# The layout scripts take OpenROAD's commands, which the place-and-route tool runs as they are.
PNR := laypnr -no_init -no_splash -exit

# Settings of the place-and-route tool's own, per level
# The top's placement sources its file, and the tool keeps the settings in the database for
# the stages after it.
PNR_SETTINGS_ldpc_top := tools/pnr_top.tcl

# Simulation
# Each command template takes a file list, a top module and a seed. Netlists run without the
# cells' timing checks, since they carry no delays.
SIM_THREADS := 1
SIM_BUILD_THREADS := 4
SIM_RTL := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) -f {files} --top {top} --seed {seed}
SIM_GATES := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) -nospecify -f {files} --top {top} --seed {seed}

# Flat timing
# The place-and-route tool times the whole hierarchy from its netlists and parasitics.
# The template takes the Tcl script.
FLAT_TIMER := $(PNR) {script}
