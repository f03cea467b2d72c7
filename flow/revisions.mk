# ==========================================================================
# revisions.mk : functional ECO revisions on the routed database
# ==========================================================================

# Each revision applies its patches in order to a copy of the frozen
# sources, and patches the signed-off database of the revision before it
ECO_PATCHES_eco1 := eco/hold_timeout.patch
ECO_PATCHES_eco2 := eco/hold_timeout.patch eco/guard_band.patch
ECO_BEFORE_eco1  := base
ECO_BEFORE_eco2  := eco1

# ECO 2 is a written gate-level change script on the routed database; ECO 1
# is the patch tool's. The scan stitcher serves the written scripts.
ECO_CELLS_eco2   := eco/guard_band_cells.tcl

# ECO 2's written patch is sized for setup, so its repair stage leaves setup
# repair out: below its 0.1 ns margin it would size and swap pins on paths
# inherited from eco1, and the routes of the swapped pins made one of them
# 66 ps worse (run eco2-4). Hold repair stays.
ECO_SETUP_REPAIR_eco2 := 0

# ECO 1's patch adds ten levels of logic to the host hold-off paths, and the
# reroute after sizing took 0.35 ns from them in run signoff-9, so its
# repair sizes to a margin of 0.40 ns. With buffers allowed, repair_timing
# stopped on the routed database (RSZ-0074, no tree from the global routes
# of net _006133_).
ECO_SETUP_MARGIN_eco1  := 0.40


ifneq ($(filter $(REVISION),$(ECO_REVISIONS)),)

ECO_PATCHES    := $(ECO_PATCHES_$(REVISION))
ECO_BEFORE     := $(ECO_BEFORE_$(REVISION))
ECO_CELLS      := $(ECO_CELLS_$(REVISION))
ECO_CELL_FILES := $(if $(ECO_CELLS),$(ECO_CELLS) flow/eco_scan.tcl flow/eco_scan.py)
ECO_REPAIR_SET := $(if $(ECO_SETUP_REPAIR_$(REVISION)),ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR_$(REVISION))) \
                  $(if $(ECO_SETUP_MARGIN_$(REVISION)),ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(REVISION))) \
                  $(if $(ECO_SETUP_BUFFERS_$(REVISION)),ECO_SETUP_BUFFERS=$(ECO_SETUP_BUFFERS_$(REVISION)))
BEFORE_BUILD   := $(BUILD)/flow/$(ECO_BEFORE)
BEFORE_STAGE   := $(if $(filter base,$(ECO_BEFORE)),6_1_eco,7_2_eco)
ECO_START_DB   := $(BEFORE_BUILD)/$(BEFORE_STAGE).odb
FROZEN_SOURCES := $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')
BENCH_SOURCES  := $(sort $(wildcard model/*.sv tb/*.sv))
PATCH_DIR      := $(FLOW_BUILD)/patch
KIT_CELL_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FLOORPLAN_DB   := $(BUILD)/flow/base/2_1_floorplan.odb

.PHONY: sources patch eco-start

sources: $(FLOW_BUILD)/design.json
patch:   $(FLOW_BUILD)/$(SIGNOFF_STAGE).gds

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

$(STAMPS)/7_0_src: flow-always
	$(call stamp,$(ECO_PATCHES) $(FROZEN_SOURCES) $(BENCH_SOURCES) design.json flow/revision_design.py)

# The sign-off configuration reads the revision's design.json, whose files
# point into the patched copy
$(FLOW_BUILD)/design.json: $(STAMPS)/7_0_src
	rm -rf $(FLOW_BUILD)/src
	mkdir -p $(FLOW_BUILD)/src
	cp -r rtl tb model design.json $(FLOW_BUILD)/src/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -d $(FLOW_BUILD)/src < $$patch || exit 1; \
	done
	python3 flow/revision_design.py $(FLOW_BUILD)/src/design.json $(FLOW_BUILD)/src $@

$(STAMPS)/1_synth: $(FLOW_BUILD)/design.json

# --------------------------------------------------------------------------
# Unit-by-unit netlists of the revision before and of this one
# --------------------------------------------------------------------------

BEFORE_SOURCES = $(if $(filter base,$(ECO_BEFORE)),$(FROZEN_SOURCES),$(sort $(wildcard $(BEFORE_BUILD)/src/rtl/*.sv)))

define unit_netlist
	mkdir -p $(PATCH_DIR)/$(1)/lib
	cp $(FLOW_BUILD)/lib/*.lib $(PATCH_DIR)/$(1)/lib/
	FLOW_BUILD=$(PATCH_DIR)/$(1) FLOW_SOURCES="$(2)" ECO_NETLIST=$(PATCH_DIR)/$(1).v \
	    $(YOSYS) -c flow/eco_synth.tcl -l $(PATCH_DIR)/$(1).log > /dev/null
	{ for lib in $(KIT_CELL_LIB) $(wildcard $(FLOW_BUILD)/lib/*_slow_*.lib); do echo "read_liberty -lib $$lib"; done; \
	  echo "read_verilog $(PATCH_DIR)/$(1).v"; echo "hierarchy -top ctc"; echo "write_json $(PATCH_DIR)/$(1).json"; } \
	    > $(PATCH_DIR)/$(1).ys
	$(FLOW_PIN) yosys -q -l $(PATCH_DIR)/$(1)_json.log $(PATCH_DIR)/$(1).ys
endef

# The physical patch follows the RTL alone, through the synthesis stamp, so
# that a change of the bench does not route the revision again
$(PATCH_DIR)/frozen.json: $(STAMPS)/1_synth $(FLOW_BUILD)/lib/views.done
	$(call unit_netlist,frozen,$(BEFORE_SOURCES))

$(PATCH_DIR)/patched.json: $(STAMPS)/1_synth $(FLOW_BUILD)/lib/views.done
	$(call unit_netlist,patched,$(FLOW_SOURCES))

# --------------------------------------------------------------------------
# Patch and repair on the routed database
# --------------------------------------------------------------------------

# The revision before is built, or found up to date, by its own make
# The revision before is built, or found up to date, by its own make, with
# none of this revision's exported settings
eco-start:
	env -u FLOW_BUILD -u FLOW_SOURCES $(MAKE) REVISION=$(ECO_BEFORE) $(ECO_START_DB) \
	    $(BEFORE_BUILD)/$(BEFORE_STAGE).spef

$(STAMPS)/7_1_patch: $(STAMPS)/1_synth eco-start flow-always
	$(call stamp,$(ECO_START_DB) flow/patch.tcl flow/eco_patch.py flow/eco_proof.py flow/eco_synth.tcl flow/synth.tcl \
	    $(ECO_FINISH_FILES) flow/eco_markers.tcl $(FLOW_ROUTE) $(FLOW_CONSTRAINTS) $(ECO_CELL_FILES),$(FLOW_SDC) $(REVISION))

# The revision's flat synthesis is the netlist that sign-off's equivalence
# holds the layout to, so it is built with the patch
$(FLOW_BUILD)/7_1_patch.odb $(FLOW_BUILD)/7_1_patch.def $(FLOW_BUILD)/7_1_patch.spef &: $(STAMPS)/7_1_patch \
        $(PATCH_DIR)/frozen.json $(PATCH_DIR)/patched.json $(FLOW_BUILD)/1_synth.v
	ECO_STAGE=7_1_patch ECO_START_DB=$(ECO_START_DB) ECO_PREFIX=$(REVISION) ECO_CELLS=$(ECO_CELLS) $(OPENROAD) \
	    -log $(FLOW_BUILD)/7_1_patch.log flow/patch.tcl
	$(call eco_finish,7_1_patch,1)

$(STAMPS)/7_2_eco: $(STAMPS)/7_1_patch flow-always
	$(call stamp,flow/eco_revision.tcl flow/eco.tcl flow/repair.tcl $(ECO_FINISH_FILES) flow/eco_markers.tcl $(FLOW_ROUTE) $(FLOW_CONSTRAINTS),$(FLOW_SDC)$(if $(ECO_REPAIR_SET), $(ECO_REPAIR_SET)))

$(FLOW_BUILD)/7_2_eco.odb $(FLOW_BUILD)/7_2_eco.def $(FLOW_BUILD)/7_2_eco.spef &: $(STAMPS)/7_2_eco $(FLOW_BUILD)/7_1_patch.odb
	ECO_START=7_1_patch ECO_STAGE=7_2_eco $(ECO_REPAIR_SET) $(OPENROAD) -log $(FLOW_BUILD)/7_2_eco.log flow/eco_revision.tcl
	$(call eco_finish,7_2_eco,0)

$(STAMPS)/7_2_eco_gds: $(STAMPS)/7_2_eco flow-always
	$(call stamp,flow/stream.py)

$(FLOW_BUILD)/7_2_eco.gds: $(STAMPS)/7_2_eco_gds $(FLOW_BUILD)/7_2_eco.def
	$(KLAYOUT) -r flow/stream.py -rd def_file=$(FLOW_BUILD)/7_2_eco.def -rd gds_file=$@ \
	    > $(FLOW_BUILD)/7_2_eco_gds.log
	tail -n 3 $(FLOW_BUILD)/7_2_eco_gds.log

endif
