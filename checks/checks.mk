# ==========================================================================
# checks.mk : scan shift, four-state and reset crossing checks
# ==========================================================================

SHELL         := /bin/bash
BUILD         ?= build
NETLIST       ?= $(FLOW_BUILD)/$(SIGNOFF_STAGE).v
CHECKS_BUILD  := $(BUILD)/checks
CHECK_TIME    := /usr/bin/time -f "CHECK TIME %e s"
CHECK_TIMEOUT ?= 900

KIT_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODEL    := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UDP_MODEL     := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS   := $(KIT_MODELS)/sg13g2_sram/verilog
SRAM_CORE     := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DELAYED_CELLS := $(CHECKS_BUILD)/sg13g2_stdcell_q_delay.v

# Macros are found by name in the kit's folder, and their functional view
# leaves out the timing checks
ICARUS        := iverilog -g2012 -DFUNCTIONAL -y $(SRAM_MODELS)
CHECK_MODELS  := $(DELAYED_CELLS) $(UDP_MODEL) $(SRAM_CORE)

.PHONY: checks-setup scan-check xcheck reset-check

# --------------------------------------------------------------------------
# Tools, kit models and netlist
# --------------------------------------------------------------------------

checks-setup:
	@for tool in python3 iverilog vvp sed timeout; do \
	    command -v $$tool > /dev/null || { echo "checks: FAIL, $$tool is not installed"; exit 1; }; \
	done
	@for model in $(CELL_MODEL) $(UDP_MODEL) $(SRAM_CORE); do \
	    test -f $$model || { echo "checks: FAIL, no kit model $$model"; exit 1; }; \
	done
	@test -f "$(NETLIST)" || { echo "checks: FAIL, no netlist '$(NETLIST)'"; exit 1; }
	mkdir -p $(CHECKS_BUILD)

# The clock tree has no delay in simulation, so a flop on a deeper leaf can
# sample the new value of a flop on a shallower one, depending on event
# order. Every flop model gets 0.1 ns from clock to output, in a copy under
# the build folder.
$(DELAYED_CELLS): $(CELL_MODEL) | checks-setup
	sed -E 's/^(\s+ihp_dff\w*) \(/\1 #0.1 (/' $< > $@.new
	grep -q 'ihp_dff_r #0.1 (' $@.new || { echo "checks: FAIL, no flop model edited in $<"; exit 1; }
	mv $@.new $@

# --------------------------------------------------------------------------
# Scan shift, BREAK_CHAIN=N forces one SCD of chain N to 0
# --------------------------------------------------------------------------

scan-check: checks-setup $(DELAYED_CELLS)
	set -o pipefail; python3 checks/scan_chains.py $(NETLIST) --models $(CELL_MODEL) \
	    --include $(CHECKS_BUILD)/scan_chains.vh | tee $(CHECKS_BUILD)/scan_trace.log
	$(ICARUS) -I $(CHECKS_BUILD) -s scan_tb -o $(CHECKS_BUILD)/scan.vvp \
	    checks/scan_tb.sv $(NETLIST) $(CHECK_MODELS) > $(CHECKS_BUILD)/scan_compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(CHECKS_BUILD)/scan_compile.log; exit 1; }
	set -o pipefail; $(CHECK_TIME) timeout $(CHECK_TIMEOUT) vvp -n $(CHECKS_BUILD)/scan.vvp \
	    $(if $(BREAK_CHAIN),+break_chain=$(BREAK_CHAIN)) 2>&1 | tee $(CHECKS_BUILD)/scan.log
	grep -q '^scan-check: PASS' $(CHECKS_BUILD)/scan.log

# --------------------------------------------------------------------------
# Four-state reset, SKIP_RESET=1 leaves both resets released
# --------------------------------------------------------------------------

xcheck: checks-setup $(DELAYED_CELLS)
	$(ICARUS) -s xcheck_tb -o $(CHECKS_BUILD)/xcheck.vvp \
	    checks/xcheck_tb.sv $(NETLIST) $(CHECK_MODELS) > $(CHECKS_BUILD)/xcheck_compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(CHECKS_BUILD)/xcheck_compile.log; exit 1; }
	set -o pipefail; $(CHECK_TIME) timeout $(CHECK_TIMEOUT) vvp -n $(CHECKS_BUILD)/xcheck.vvp \
	    $(if $(filter 1,$(SKIP_RESET)),+no_reset) 2>&1 | tee $(CHECKS_BUILD)/xcheck.log
	grep -q '^xcheck: PASS' $(CHECKS_BUILD)/xcheck.log

# --------------------------------------------------------------------------
# Reset crossings of the RTL
# --------------------------------------------------------------------------

RESET_SOURCES ?= $(sort $(wildcard rtl/*.sv))
RESET_JSON    := $(CHECKS_BUILD)/reset_crossings.json

# Memories become registers, so that every stored bit has its own pins
reset-check:
	@command -v yosys > /dev/null || { echo "reset-check: FAIL, yosys is not installed"; exit 1; }
	mkdir -p $(CHECKS_BUILD)
	rm -f $(RESET_JSON)
	yosys -q -l $(CHECKS_BUILD)/reset_crossings_yosys.log -p "read_verilog -lib checks/reset_cells.v; \
	    read_slang --top ctc $(RESET_SOURCES); hierarchy -check -top ctc; proc; flatten; \
	    memory_map; opt_clean; write_json $(RESET_JSON)"
	set -o pipefail; $(CHECK_TIME) timeout 300 python3 checks/reset_crossings.py $(RESET_JSON) \
	    | tee $(CHECKS_BUILD)/reset_crossings.log
