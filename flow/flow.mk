# ==========================================================================
# flow.mk : synthesis to GDS, included by the Makefile
# ==========================================================================

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

REVISION         ?= base
THREADS          ?= 8
BUILD            ?= build
REFRESH_WIDTH    ?= 64
FLOW_CPUS        ?= 0-$(shell expr $(THREADS) - 1)
FLOW_BUILD       ?= $(BUILD)/flow/$(REVISION)
FLOW_SDC         ?= constraints/ctc_func.sdc
ECO_REVISIONS    := eco1 eco2
ifeq ($(filter $(REVISION),$(ECO_REVISIONS)),)
SIGNOFF_STAGE    ?= 6_1_eco
else
SIGNOFF_STAGE    ?= 7_2_eco
FLOW_SOURCES      = $(sort $(wildcard $(FLOW_BUILD)/src/rtl/*.sv))
endif
FLOW_SOURCES     ?= $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')

export FLOW_BUILD FLOW_SDC FLOW_SOURCES REFRESH_WIDTH
export TMPDIR    := /tmp

FLOW_PIN         := taskset -c $(FLOW_CPUS)
FLOW_TIME         = /usr/bin/time -f "FLOW TIME $@ %e s"
OPENROAD          = $(FLOW_TIME) $(FLOW_PIN) openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS             = $(FLOW_TIME) $(FLOW_PIN) yosys
KLAYOUT           = $(FLOW_TIME) $(FLOW_PIN) klayout -zz
FLOW_COMMON      := flow/settings.tcl flow/common.tcl
FLOW_ROUTE       := $(FLOW_COMMON) flow/route_settings.tcl
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
STAMPS           := $(FLOW_BUILD)/stamps

.PHONY: synth synth-units floorplan scan pdn place place-global place-check place-image flow-ci flow-clean
.PHONY: cts clock-check global-route route final gds eco route-image power-sources flow-always
.PHONY: utilization-check gds-check netlist antenna-rounds-test

# A failed stage leaves no output that a later run would take as done
.DELETE_ON_ERROR:

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

synth:        $(FLOW_BUILD)/1_synth.v
floorplan:    $(FLOW_BUILD)/2_1_floorplan.odb
scan:         $(FLOW_BUILD)/2_2_scan.odb
pdn:          $(FLOW_BUILD)/2_3_pdn.odb
place-global: $(FLOW_BUILD)/3_1_global.odb
place:        $(FLOW_BUILD)/3_place.odb
cts:          $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_1_grt.odb
route:        $(FLOW_BUILD)/5_2_route.odb
final:        $(FLOW_BUILD)/6_final.odb
gds:          $(FLOW_BUILD)/6_final.gds
eco:          $(FLOW_BUILD)/6_1_eco.gds
netlist:      $(FLOW_BUILD)/$(SIGNOFF_STAGE).v

# --------------------------------------------------------------------------
# Stamps
# --------------------------------------------------------------------------

# The checkout's file dates mean nothing here: a new clone dates every file
# anew, and the build folder keeps another clock. Each stage's stamp holds a
# hash of its input files, of the settings given as words and of the stamps
# it depends on, and is rewritten only when that hash changes. Outputs
# depend on stamps and on the outputs before them, never on sources.
#   $(call stamp,files,words)
define stamp
	@mkdir -p $(@D)
	@set -o pipefail; { echo '$(2)'; sha256sum $(1); cat $(filter $(STAMPS)/%,$^) /dev/null; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "FLOW STAMP $(@F) changed"; fi
endef

flow-always:

# --------------------------------------------------------------------------
# Run-time macro views
# --------------------------------------------------------------------------

# The SRAM views give the output limit in farads inside a pF library, so
# the flow reads copies with 6.4e-14 F written as 0.064 pF
KIT_LIB          := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MACRO_MASTERS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_CORNERS    := slow_1p08V_125C fast_1p32V_m55C
MACRO_VIEWS      := $(foreach master,$(MACRO_MASTERS),$(foreach corner,$(MACRO_CORNERS),$(KIT_LIB)/$(master)_$(corner).lib))
VIEW_EDIT        := s/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/

$(STAMPS)/0_views: flow-always
	$(call stamp,$(MACRO_VIEWS),$(VIEW_EDIT))

$(FLOW_BUILD)/lib/views.done: $(STAMPS)/0_views
	@mkdir -p $(FLOW_BUILD)/lib
	for view in $(MACRO_VIEWS); do \
	    sed '$(VIEW_EDIT)' $$view > $(FLOW_BUILD)/lib/$$(basename $$view); \
	done
	grep -L 'max_capacitance  : 0.064' $(FLOW_BUILD)/lib/*.lib | (! grep .)
	touch $@

# --------------------------------------------------------------------------
# Synthesis to placement
# --------------------------------------------------------------------------

$(STAMPS)/1_synth: $(STAMPS)/0_views flow-always
	$(call stamp,$(FLOW_SOURCES) design.json flow/synth.tcl flow/settings.tcl,REFRESH_WIDTH=$(REFRESH_WIDTH) $(FLOW_SET))

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/1_synth $(FLOW_BUILD)/lib/views.done
	$(YOSYS) -c flow/synth.tcl -l $(FLOW_BUILD)/1_synth.log > /dev/null

# Cell count by unit from a run that keeps the hierarchy
synth-units: $(FLOW_BUILD)/1_synth_units.txt

$(FLOW_BUILD)/1_synth_units.txt: $(STAMPS)/1_synth $(FLOW_BUILD)/lib/views.done
	FLOW_KEEP_UNITS=1 $(YOSYS) -c flow/synth.tcl -l $(FLOW_BUILD)/1_synth_units.log > /dev/null

$(STAMPS)/2_1_floorplan: $(STAMPS)/1_synth flow-always
	$(call stamp,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),$(FLOW_SDC))

$(FLOW_BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan $(FLOW_BUILD)/1_synth.v
	$(OPENROAD) -log $(FLOW_BUILD)/2_1_floorplan.log flow/floorplan.tcl

$(STAMPS)/2_2_scan: $(STAMPS)/2_1_floorplan flow-always
	$(call stamp,flow/scan.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/2_2_scan.odb: $(STAMPS)/2_2_scan $(FLOW_BUILD)/2_1_floorplan.odb
	$(OPENROAD) -log $(FLOW_BUILD)/2_2_scan.log flow/scan.tcl

$(STAMPS)/2_3_pdn: $(STAMPS)/2_2_scan flow-always
	$(call stamp,flow/pdn.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/2_3_pdn.odb: $(STAMPS)/2_3_pdn $(FLOW_BUILD)/2_2_scan.odb
	$(OPENROAD) -log $(FLOW_BUILD)/2_3_pdn.log flow/pdn.tcl

$(STAMPS)/3_1_global: $(STAMPS)/2_3_pdn flow-always
	$(call stamp,flow/place_global.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),$(FLOW_SDC))

$(FLOW_BUILD)/3_1_global.odb: $(STAMPS)/3_1_global $(FLOW_BUILD)/2_3_pdn.odb
	$(OPENROAD) -log $(FLOW_BUILD)/3_1_global.log flow/place_global.tcl

$(STAMPS)/3_place: $(STAMPS)/3_1_global flow-always
	$(call stamp,flow/place.tcl flow/scan_chains.tcl flow/export_shapes.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),$(FLOW_SDC))

$(FLOW_BUILD)/3_place.odb: $(STAMPS)/3_place $(FLOW_BUILD)/3_1_global.odb
	$(OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl

# --------------------------------------------------------------------------
# Clock tree to GDS
# --------------------------------------------------------------------------

$(STAMPS)/4_cts: $(STAMPS)/3_place flow-always
	$(call stamp,flow/cts.tcl $(FLOW_ROUTE) $(FLOW_CONSTRAINTS),$(FLOW_SDC))

$(FLOW_BUILD)/4_cts.odb: $(STAMPS)/4_cts $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -log $(FLOW_BUILD)/4_cts.log flow/cts.tcl

$(STAMPS)/5_1_grt: $(STAMPS)/4_cts flow-always
	$(call stamp,flow/global_route.tcl flow/repair.tcl $(FLOW_ROUTE) $(FLOW_CONSTRAINTS),$(FLOW_SDC))

$(FLOW_BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt $(FLOW_BUILD)/4_cts.odb
	$(OPENROAD) -log $(FLOW_BUILD)/5_1_grt.log flow/global_route.tcl

$(STAMPS)/5_2_route: $(STAMPS)/5_1_grt flow-always
	$(call stamp,flow/detail_route.tcl $(FLOW_ROUTE))

$(FLOW_BUILD)/5_2_route.odb: $(STAMPS)/5_2_route $(FLOW_BUILD)/5_1_grt.odb
	$(OPENROAD) -log $(FLOW_BUILD)/5_2_route.log flow/detail_route.tcl

$(STAMPS)/6_final: $(STAMPS)/5_2_route flow-always
	$(call stamp,flow/final.tcl flow/eco_route.tcl $(FLOW_ROUTE) $(FLOW_CONSTRAINTS),$(FLOW_SDC))

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.spef &: $(STAMPS)/6_final $(FLOW_BUILD)/5_2_route.odb
	$(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/final.tcl

$(STAMPS)/6_final_gds: $(STAMPS)/6_final flow-always
	$(call stamp,flow/stream.py)

$(FLOW_BUILD)/6_final.gds: $(STAMPS)/6_final_gds $(FLOW_BUILD)/6_final.def
	$(KLAYOUT) -r flow/stream.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$@ \
	    > $(FLOW_BUILD)/6_final_gds.log
	tail -n 3 $(FLOW_BUILD)/6_final_gds.log

# Antenna rounds after an ECO's routing, each in a session of its own,
# until one finds no violation
ECO_ANTENNA_ROUNDS ?= 6
ECO_FINISH_FILES   := flow/eco_antenna.tcl flow/eco_finish.tcl flow/eco_route.tcl flow/check_layout.tcl

# New markers of the finishing layout check on nets that the stage routed
# are handed on to up to two more rounds, twice at most
define eco_finish
	round=0; limit=$(ECO_ANTENNA_ROUNDS); \
	for pass in 1 2 3; do \
	    while [ $$round -lt $$limit ]; do \
	        round=$$((round + 1)); \
	        ECO_STAGE=$(1) ECO_ROUND=$$round $(OPENROAD) -log $(FLOW_BUILD)/$(1)_antenna_$$round.log \
	            flow/eco_antenna.tcl || exit 1; \
	        test -f $(FLOW_BUILD)/$(1)_antennas.done && break; \
	    done; \
	    test -f $(FLOW_BUILD)/$(1)_antennas.done || \
	        { echo "FLOW ERROR: antenna violations or router markers after round $$round"; exit 1; }; \
	    ECO_STAGE=$(1) ECO_REPAIR_FOLLOWS=$(2) $(OPENROAD) -log $(FLOW_BUILD)/$(1)_finish.log \
	        flow/eco_finish.tcl && exit 0; \
	    grep -q "FLOW ERROR: the ECO leaves new markers" $(FLOW_BUILD)/$(1)_finish.log && [ $$pass != 3 ] || exit 1; \
	    ECO_STAGE=$(1) ECO_MARKER_PASS=$$pass $(OPENROAD) -log $(FLOW_BUILD)/$(1)_markers_$$pass.log \
	        flow/eco_markers.tcl || exit 1; \
	    rm -f $(FLOW_BUILD)/$(1)_antennas.done; \
	    limit=$$((round + 2)); \
	done; \
	exit 1
endef

# Several antenna rounds, forced on a copy of the base's repair stage
antenna-rounds-test: $(FLOW_BUILD)/6_1_eco.odb
	flow/test_antenna_rounds.sh $(FLOW_BUILD) $(BUILD)/flow/antenna-test $(OPENROAD)

# Repair on the routed database, then its GDS
$(STAMPS)/6_1_eco: $(STAMPS)/6_final flow-always
	$(call stamp,flow/eco.tcl flow/repair.tcl $(ECO_FINISH_FILES) $(FLOW_ROUTE) $(FLOW_CONSTRAINTS),$(FLOW_SDC))

$(FLOW_BUILD)/6_1_eco.odb $(FLOW_BUILD)/6_1_eco.def $(FLOW_BUILD)/6_1_eco.spef &: $(STAMPS)/6_1_eco $(FLOW_BUILD)/6_final.odb
	$(OPENROAD) -log $(FLOW_BUILD)/6_1_eco.log flow/eco.tcl
	$(call eco_finish,6_1_eco,0)

$(STAMPS)/6_1_eco_gds: $(STAMPS)/6_1_eco flow-always
	$(call stamp,flow/stream.py)

$(FLOW_BUILD)/6_1_eco.gds: $(STAMPS)/6_1_eco_gds $(FLOW_BUILD)/6_1_eco.def
	$(KLAYOUT) -r flow/stream.py -rd def_file=$(FLOW_BUILD)/6_1_eco.def -rd gds_file=$@ \
	    > $(FLOW_BUILD)/6_1_eco_gds.log
	tail -n 3 $(FLOW_BUILD)/6_1_eco_gds.log

# Gate netlist of a routed stage, for the scan and four-state checks
$(STAMPS)/%_netlist: $(STAMPS)/% flow-always
	$(call stamp,flow/write_netlist.tcl)

$(FLOW_BUILD)/%.v: $(STAMPS)/%_netlist $(FLOW_BUILD)/%.odb
	NETLIST_STAGE=$* $(OPENROAD) -log $(FLOW_BUILD)/$*_netlist.log flow/write_netlist.tcl

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# CHECK_SET="name=value ..." replaces settings of the check alone, for
# example to show that it fails, and leaves the stages as built
place-check: $(FLOW_BUILD)/3_place.odb
	FLOW_SET="$(CHECK_SET)" $(OPENROAD) -log $(FLOW_BUILD)/check_placed.log flow/check_placed.tcl

# Insertion delay and skew of clk_core on the tree (CLOCK_STAGE=4_cts) or
# on the routed block with extracted wires (CLOCK_STAGE=6_final)
CLOCK_STAGE ?= 4_cts

clock-check: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	FLOW_SET="$(CHECK_SET)" CLOCK_STAGE=$(CLOCK_STAGE) $(OPENROAD) \
	    -log $(FLOW_BUILD)/check_clock_$(CLOCK_STAGE).log flow/check_clock.tcl

# Static IR-drop feed points for signoff, written into a committed file
# from the power grid stage: rerun after a floorplan change
power-sources: $(FLOW_BUILD)/2_3_pdn.odb
	POWER_SOURCES=signoff/ctc.power.toml $(OPENROAD) -log $(FLOW_BUILD)/power_sources.log flow/power_sources.tcl

# Utilization at the floorplan and on the signed-off database, and no
# shape on TopMetal2 in its GDS
CHECK_STAGE ?= $(SIGNOFF_STAGE)

FLOORPLAN_DB ?= $(FLOW_BUILD)/2_1_floorplan.odb

utilization-check: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	FLOW_SET="$(CHECK_SET)" CHECK_STAGE=$(CHECK_STAGE) FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) \
	    -log $(FLOW_BUILD)/check_utilization_$(CHECK_STAGE).log flow/check_utilization.tcl

gds-check: $(FLOW_BUILD)/$(CHECK_STAGE).gds
	$(FLOW_PIN) klayout -zz -r flow/check_gds.py -rd gds_file=$(FLOW_BUILD)/$(CHECK_STAGE).gds \
	    | tee $(FLOW_BUILD)/check_gds_$(CHECK_STAGE).log

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

place-image: $(FLOW_BUILD)/reports/3_place.png

$(STAMPS)/3_place_image: $(STAMPS)/3_place flow-always
	$(call stamp,flow/layout_image.py)

$(FLOW_BUILD)/reports/3_place.png: $(STAMPS)/3_place_image $(FLOW_BUILD)/3_place.odb
	$(FLOW_PIN) klayout -zz -r flow/layout_image.py -rd shape_file=$(FLOW_BUILD)/reports/3_place_shapes.txt \
	    -rd image_file=$@ -rd width=1800

route-image: $(FLOW_BUILD)/reports/$(SIGNOFF_STAGE).png

$(STAMPS)/%_image: $(STAMPS)/%_gds flow-always
	$(call stamp,flow/route_image.py)

$(FLOW_BUILD)/reports/%.png: $(STAMPS)/%_image $(FLOW_BUILD)/%.gds
	$(FLOW_PIN) klayout -zz -r flow/route_image.py -rd gds_file=$(FLOW_BUILD)/$*.gds \
	    -rd image_file=$@ -rd width=1800

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# What CI runs of the flow, about five minutes on eight threads
flow-ci: place place-check

flow-clean:
	rm -rf $(FLOW_BUILD)

-include flow/revisions.mk
