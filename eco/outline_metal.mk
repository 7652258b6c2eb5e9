# Reduced outline metal stage rules

# The reduced outline's RTL, synthesized as a level of its own
# It is main's RTL with LDPC_OUTLINE_REDUCED, which sets the outline bit, and it is the
# reference that equivalence holds the metal stage's routed netlist to.
OUTLINE_METAL := ldpc_top_reduced_metal
OUTLINE_METAL_DIR := build/$(OUTLINE_METAL)
OUTLINE_METAL_START := build/ldpc_top_reduced/route/ldpc_top
TOP_$(OUTLINE_METAL) := ldpc_top
SOURCES_$(OUTLINE_METAL) := $(SOURCES_ldpc_top)
BLACKBOXES_$(OUTLINE_METAL) := $(BLACKBOXES_ldpc_top)
CLOCKS_$(OUTLINE_METAL) := $(CLOCKS_ldpc_top)
RESETS_$(OUTLINE_METAL) := $(RESETS_ldpc_top)
DEFINES_$(OUTLINE_METAL) := LDPC_OUTLINE_REDUCED
NETLIST_$(OUTLINE_METAL) := $(OUTLINE_METAL_DIR)/synth/ldpc_top.v
PLACED_NETLIST_$(OUTLINE_METAL) := $(OUTLINE_METAL_DIR)/route/ldpc_top.v
SDC_$(OUTLINE_METAL)_func := $(SDC_ldpc_top_func)
ECO_SYNTH_LEVELS += $(OUTLINE_METAL)
ECO_PLACED_LEVELS += $(OUTLINE_METAL)

# Stages that move revision bits on a routed top
# The rewiring stage moves each listed bit's join input to the named tie of its revision cell and
# routes the changed nets among every other net held as fixed shapes. The splice takes those nets
# into the start's DEF, and the finishing stage checks the cells and the changed nets, saves the
# database and netlist, and times the joins.
# Arguments: build folder, start without its extension, moves as BIT=high or BIT=low
REVISION_SETTINGS := $(call closing_settings,ldpc_top) $(CLOSING_LIBRARY) eco/outline_metal/lib.tcl
revision_environment = $(call closing_environment,ldpc_top) BUILD_DIR=$(1) ECO_DIR=eco
revision_rewire_command = $(call revision_environment,$(1)) METAL_START=$(2) REVISION_MOVES="$(3)" $(PNR) eco/outline_metal/rewire.tcl
revision_splice_command = python3 eco/outline_metal/splice.py --start $(2).def --rewired $(1)/rewire/ldpc_top.def
revision_finish_command = $(call revision_environment,$(1)) $(PNR) eco/outline_metal/finish.tcl

define revision_stages
$(1)/rewire/ldpc_top.def: $(call content,$(2).odb eco/outline_metal/rewire.tcl $(REVISION_SETTINGS)) \
    $(call content_command,$(1)/rewire/ldpc_top.def,$(call revision_rewire_command,$(1),$(2),$(3)))
	@mkdir -p $(1)/rewire
	$(call revision_rewire_command,$(1),$(2),$(3)) > $(1)/rewire/ldpc_top.log 2>&1 \
	  || { tail -20 $(1)/rewire/ldpc_top.log; exit 1; }
	@grep -h "^Move:" $(1)/rewire/ldpc_top.log
	@cat $(1)/rewire/ldpc_top.figures

$(1)/route/ldpc_top.def: $(call content,$(1)/rewire/ldpc_top.def $(2).def eco/outline_metal/splice.py) \
    $(call content_command,$(1)/route/ldpc_top.def,$(call revision_splice_command,$(1),$(2)))
	@mkdir -p $(1)/route
	$(call revision_splice_command,$(1),$(2)) --out $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(1)/route/ldpc_top.odb: $(call content,$(1)/route/ldpc_top.def eco/outline_metal/finish.tcl $(REVISION_SETTINGS)) \
    $(call content_command,$(1)/route/ldpc_top.odb,$(call revision_finish_command,$(1)))
	$(call revision_finish_command,$(1)) > $(1)/route/ldpc_top.log 2>&1 \
	  || { tail -20 $(1)/route/ldpc_top.log; exit 1; }
	@grep -h "^Figure" $(1)/route/ldpc_top.log

$(1)/route/ldpc_top.v: $(1)/route/ldpc_top.odb ;
endef

# Reduced outline's metal stage: the outline bit moves to its high tie
$(eval $(call revision_stages,$(OUTLINE_METAL_DIR),$(OUTLINE_METAL_START),8=high))

# Merge the cells' and the partitions' layouts into the DEF
$(OUTLINE_METAL_DIR)/route/ldpc_top.gds: $(call content,$(OUTLINE_METAL_DIR)/route/ldpc_top.def flow/stages/gds.py $(TOP_BLOCK_GDS)) \
    $(call content_command,$(OUTLINE_METAL_DIR)/route/ldpc_top.gds,$(call top_gds_command,$(OUTLINE_METAL_DIR)/route/ldpc_top.def,$(OUTLINE_METAL_DIR)/route/ldpc_top.gds))
	$(call top_gds_command,$(OUTLINE_METAL_DIR)/route/ldpc_top.def,$(OUTLINE_METAL_DIR)/route/ldpc_top.gds) \
	  > $(OUTLINE_METAL_DIR)/route/gds.log 2>&1 || { tail -20 $(OUTLINE_METAL_DIR)/route/gds.log; exit 1; }

# List the changed nets and mask layers against the reduced top, and stop on any other change
outline_metal_changes_command = $(PYTHON_EXE) eco/outline_metal/changes.py --start $(OUTLINE_METAL_START).def \
  --final $(OUTLINE_METAL_DIR)/route/ldpc_top.def --start-gds $(OUTLINE_METAL_START).gds \
  --final-gds $(OUTLINE_METAL_DIR)/route/ldpc_top.gds --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --held M8 M9 V7 V8 --expect 8=high
$(OUTLINE_METAL_DIR)/route/changes.txt: $(call content,$(OUTLINE_METAL_START).def $(OUTLINE_METAL_START).gds \
    $(OUTLINE_METAL_DIR)/route/ldpc_top.def $(OUTLINE_METAL_DIR)/route/ldpc_top.gds eco/outline_metal/changes.py) \
    $(call content_command,$(OUTLINE_METAL_DIR)/route/changes.txt,$(outline_metal_changes_command))
	$(outline_metal_changes_command) --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# Hold every M7 shape out of the reserved bands of the base floorplan
$(OUTLINE_METAL_DIR)/route/bands.log: $(call content,$(OUTLINE_METAL_DIR)/route/ldpc_top.gds build/ldpc_top/floorplan/ldpc_top.def \
    flow/ldpc_top/check_bands.py) \
    $(call content_command,$(OUTLINE_METAL_DIR)/route/bands.log,$(call bands_command,$(OUTLINE_METAL_DIR)/route/ldpc_top.gds))
	$(call bands_command,$(OUTLINE_METAL_DIR)/route/ldpc_top.gds) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(OUTLINE_METAL)-route: $(OUTLINE_METAL_DIR)/route/ldpc_top.odb $(OUTLINE_METAL_DIR)/route/ldpc_top.gds \
  $(OUTLINE_METAL_DIR)/route/changes.txt $(OUTLINE_METAL_DIR)/route/bands.log
.PHONY: $(OUTLINE_METAL)-route

# The change list seen failing on small doctored layouts
.PHONY: check-outline-metal-changes-test
check-outline-metal-changes-test:
	$(CHECK_PYTHON) tests/test_outline_metal_changes.py --python $(PYTHON_EXE) --work build/checks_outline_metal_changes

# Copies of both routed tops with every revision bit on its other tie
# The base top's bits all move high. On the reduced top after its metal stage, the metal
# revision bits move high and the outline bit back low.
FLIPPED_DIR := build/flipped_bits
FLIPPED_TOPS := ldpc_top $(OUTLINE_METAL)
FLIPPED_START_ldpc_top := build/ldpc_top/route/ldpc_top
FLIPPED_START_$(OUTLINE_METAL) := $(OUTLINE_METAL_DIR)/route/ldpc_top
FLIPPED_MOVES_ldpc_top := 0=high 1=high 2=high 3=high 8=high
FLIPPED_MOVES_$(OUTLINE_METAL) := 0=high 1=high 2=high 3=high 8=low
FLIPPED_READ_ldpc_top := 0x15F
FLIPPED_READ_$(OUTLINE_METAL) := 0x05F
$(foreach top,$(FLIPPED_TOPS),$(eval $(call revision_stages,$(FLIPPED_DIR)/$(top),$(FLIPPED_START_$(top)),$(FLIPPED_MOVES_$(top)))))

# Read 0x04 on each copy and time its joins at both corners
# The partitions stand in as stubs, since a read of 0x04 passes through the top alone.
FLIPPED_CORNERS := --corner "SS=$(LIB_SS) $(MACRO_LIBS) $(call block_libs,ldpc_top,SS)" \
  --corner "FF=$(LIB_FF) $(MACRO_LIBS) $(call block_libs,ldpc_top,FF)"
flipped_check_command = $(CHECK_PYTHON) scripts/check_flipped_bits.py \
  $(foreach partition,$(LAYOUT_PARTITIONS),--partition build/$(partition)/route/$(partition).v) \
  --simulator "$(SIM_GATES)" $(foreach model,$(KIT_CELL_MODELS),--cell-models $(model)) \
  --timer "$(FLAT_TIMER)" $(FLIPPED_CORNERS) --sdc $(SDC_ldpc_top_func) $(foreach lef,$(call layout_lefs,ldpc_top),--lef $(lef)) \
  --rules $(PLATFORM_DIR)/rcx_patterns.rules --layer-rc $(PLATFORM_DIR)/setRC.tcl
.PHONY: check-flipped-bits check-flipped-bits-test
check-flipped-bits: $(foreach top,$(FLIPPED_TOPS),$(FLIPPED_DIR)/$(top)/route/ldpc_top.odb)
	$(flipped_check_command) \
	  $(foreach top,$(FLIPPED_TOPS),--copy $(top)=$(FLIPPED_DIR)/$(top)/route/ldpc_top:$(FLIPPED_READ_$(top))) \
	  --work build/checks_flipped_bits

# The check seen failing on the base top as routed, with no bit moved
check-flipped-bits-test:
	$(CHECK_PYTHON) tests/test_check_flipped_bits.py --unflipped ldpc_top=$(FLIPPED_START_ldpc_top):$(FLIPPED_READ_ldpc_top) \
	  --work build/checks_flipped_bits/cases -- $(flipped_check_command)

checks: check-flipped-bits $(OUTLINE_METAL_DIR)/route/changes.txt $(OUTLINE_METAL_DIR)/route/bands.log equivalence-placed-$(OUTLINE_METAL)
checks-test: check-flipped-bits-test check-outline-metal-changes-test
