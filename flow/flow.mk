# ==========================================================================
# flow.mk : synthesis to placement, included by the Makefile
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
FLOW_SOURCES     ?= $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')

export FLOW_BUILD FLOW_SDC FLOW_SOURCES REFRESH_WIDTH
export TMPDIR    := /tmp

FLOW_PIN         := taskset -c $(FLOW_CPUS)
FLOW_TIME         = /usr/bin/time -f "FLOW TIME $@ %e s"
OPENROAD          = $(FLOW_TIME) $(FLOW_PIN) openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS             = $(FLOW_TIME) $(FLOW_PIN) yosys
FLOW_COMMON      := flow/settings.tcl flow/common.tcl $(FLOW_BUILD)/lib/views.done
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth synth-units floorplan scan pdn place place-global place-check place-image flow-ci flow-clean

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

synth:        $(FLOW_BUILD)/1_synth.v
floorplan:    $(FLOW_BUILD)/2_1_floorplan.odb
scan:         $(FLOW_BUILD)/2_2_scan.odb
pdn:          $(FLOW_BUILD)/2_3_pdn.odb
place-global: $(FLOW_BUILD)/3_1_global.odb
place:        $(FLOW_BUILD)/3_place.odb

# --------------------------------------------------------------------------
# Run-time macro views
# --------------------------------------------------------------------------

# The SRAM views give the output limit in farads inside a pF library, so
# the flow reads copies with 6.4e-14 F written as 0.064 pF
KIT_LIB          := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MACRO_MASTERS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_CORNERS    := slow_1p08V_125C fast_1p32V_m55C

$(FLOW_BUILD)/lib/views.done:
	@mkdir -p $(FLOW_BUILD)/lib
	for master in $(MACRO_MASTERS); do \
	    for corner in $(MACRO_CORNERS); do \
	        sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' \
	            $(KIT_LIB)/$${master}_$${corner}.lib > $(FLOW_BUILD)/lib/$${master}_$${corner}.lib; \
	    done; \
	done
	grep -L 'max_capacitance  : 0.064' $(FLOW_BUILD)/lib/*.lib | (! grep .)
	touch $@

$(FLOW_BUILD)/1_synth.v: $(FLOW_SOURCES) design.json flow/synth.tcl flow/settings.tcl $(FLOW_BUILD)/lib/views.done
	@mkdir -p $(FLOW_BUILD)
	$(YOSYS) -c flow/synth.tcl -l $(FLOW_BUILD)/1_synth.log > /dev/null

# Cell count by unit from a run that keeps the hierarchy
synth-units: $(FLOW_BUILD)/1_synth_units.txt

$(FLOW_BUILD)/1_synth_units.txt: $(FLOW_SOURCES) design.json flow/synth.tcl flow/settings.tcl $(FLOW_BUILD)/lib/views.done
	@mkdir -p $(FLOW_BUILD)
	FLOW_KEEP_UNITS=1 $(YOSYS) -c flow/synth.tcl -l $(FLOW_BUILD)/1_synth_units.log > /dev/null

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)
	$(OPENROAD) -log $(FLOW_BUILD)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/2_2_scan.log flow/scan.tcl

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/2_3_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_3_pdn.odb flow/place_global.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)
	$(OPENROAD) -log $(FLOW_BUILD)/3_1_global.log flow/place_global.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global.odb flow/place.tcl flow/scan_chains.tcl flow/export_shapes.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)
	$(OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl

# --------------------------------------------------------------------------
# Placed design against the floorplan and scan targets
# --------------------------------------------------------------------------

# FLOW_SET="name=value ..." replaces settings, for example to show a failing check
place-check: $(FLOW_BUILD)/3_place.odb flow/check_placed.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/check_placed.log flow/check_placed.tcl

# Picture of the placed layout
place-image: $(FLOW_BUILD)/reports/3_place.png

$(FLOW_BUILD)/reports/3_place.png: $(FLOW_BUILD)/3_place.odb flow/layout_image.py
	$(FLOW_PIN) klayout -zz -r flow/layout_image.py -rd shape_file=$(FLOW_BUILD)/reports/3_place_shapes.txt \
	    -rd image_file=$@ -rd width=1800

# What CI runs of the flow, about five minutes on eight threads
flow-ci: place place-check

flow-clean:
	rm -rf $(FLOW_BUILD)
