# ==========================================================================
# Makefile : Pingyao-CTC build, bench, flow and sign-off
# ==========================================================================

SHELL    := /bin/bash
REVISION ?= base
THREADS  ?= 8
BUILD    := build
SIGNOFF_RUN := signoff run signoff/ctc.toml -j $(THREADS)
SIGNOFF     := $(SIGNOFF_RUN) -D revision=$(REVISION)

export TMPDIR := /tmp

.PHONY: help bench function early ci ci-function ci-flow signoff signoff-revision signoff-layout signoff-checks release model formal clean

help:
	@echo "make bench      sign-off lock, design and bench checks"
	@echo "make function   bench, mutants and coverage"
	@echo "make place      flow through placement (flow/flow.mk)"
	@echo "make early      signoff --early on the placed database"
	@echo "make ci         what CI runs"
	@echo "make signoff    the whole sign-off run"
	@echo "make model      Murphi model checks"

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# --------------------------------------------------------------------------
# Flow
# --------------------------------------------------------------------------

-include flow/flow.mk
-include checks/checks.mk
-include flow/views.mk

early:
	$(SIGNOFF) --early $(BUILD)/flow/$(REVISION)/3_place.odb --out $(BUILD)/signoff/early

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The function checks run on cores 8 to 14 beside the flow on cores 0 to 7
ci-function:
	taskset -c 8-14 signoff run signoff/ctc.toml -D revision=$(REVISION) -j 7 \
	    --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-flow: flow-ci early

ci:
	bash .ci/steps

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Every revision in order, each one's layout to GDS (the base through its
# repair stage, an ECO revision through its patch and repair on the
# revision before), the sign-off run, then the project's own checks of that
# stage's layout and netlist. The layouts are built one after another on
# the flow's cores (FLOW_CPUS, THREADS), and each revision's sign-off and
# own checks run on cores of their own (CHECK_CPUS, CHECK_THREADS) as soon
# as its layout is built, one revision at a time, beside the next layout.
# Every step runs, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews the recorded figures in runs/signoff.csv.
REVISIONS     := base eco1 eco2
OWN_CHECKS    := clock-check utilization-check gds-check scan-check xcheck
SIGNOFF_ARGS  ?=
CHECK_CPUS    ?= 8-14
CHECK_THREADS ?= 7
QUEUE         := $(BUILD)/signoff/queue
REVISION_MAKE := env -u FLOW_BUILD -u FLOW_SOURCES $(MAKE)

signoff:
	rm -rf $(QUEUE)
	mkdir -p $(QUEUE)
	{ for revision in $(REVISIONS); do \
	      if $(REVISION_MAKE) signoff-layout REVISION=$$revision > $(QUEUE)/$$revision.log 2>&1; \
	      then echo pass > $(QUEUE)/$$revision; else echo fail > $(QUEUE)/$$revision; fi; \
	  done; } & \
	layouts=$$!; \
	status=0; \
	for revision in $(REVISIONS); do \
	    while [ ! -f $(QUEUE)/$$revision ]; do sleep 20; done; \
	    tail -n 5 $(QUEUE)/$$revision.log; \
	    if [ "$$(cat $(QUEUE)/$$revision)" != pass ]; then \
	        echo "LAYOUT FAILED: $$revision (log $(QUEUE)/$$revision.log)"; status=1; continue; \
	    fi; \
	    $(REVISION_MAKE) signoff-checks REVISION=$$revision THREADS=$(CHECK_THREADS) FLOW_CPUS=$(CHECK_CPUS) || status=1; \
	done; \
	wait $$layouts; \
	exit $$status

# One revision: its layout, then its sign-off and own checks
signoff-revision:
	$(MAKE) signoff-layout
	$(MAKE) signoff-checks

signoff-layout:
	$(MAKE) $(FLOW_BUILD)/$(SIGNOFF_STAGE).gds netlist

signoff-checks:
	status=0; \
	$(FLOW_PIN) $(SIGNOFF) -D stage=$(SIGNOFF_STAGE) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ctc-$(REVISION) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check CLOCK_STAGE=$(SIGNOFF_STAGE) CHECK_STAGE=$(SIGNOFF_STAGE) \
	        NETLIST=$(BUILD)/flow/$(REVISION)/$(SIGNOFF_STAGE).v || \
	        { echo "OWN CHECK FAILED: $(REVISION) $$check"; status=1; }; \
	done; \
	exit $$status

# The release bars on the two revisions that are handed off
release:
	for revision in base eco2; do \
	    $(SIGNOFF_RUN) -D revision=$$revision -D stage=$$(test $$revision = base && echo 6_1_eco || echo 7_2_eco) \
	        --release --out $(BUILD)/signoff/release-$$revision || exit 1; \
	done

# --------------------------------------------------------------------------
# Model checking, outside CI
# --------------------------------------------------------------------------

MURPHI_MODELS := edge_pipeline host_path

model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	mkdir -p $(BUILD)/murphi
	for model in $(MURPHI_MODELS); do \
	    rumur --threads 2 --output $(BUILD)/murphi/$$model.c model/murphi/$$model.m && \
	    cc -std=c11 -O2 -mcx16 -o $(BUILD)/murphi/$$model $(BUILD)/murphi/$$model.c -lpthread && \
	    timeout 300 $(BUILD)/murphi/$$model || exit 1; \
	done

# --------------------------------------------------------------------------
# Proofs on surviving mutants, outside CI
# --------------------------------------------------------------------------

# Each proof runs its mutant (expected to pass) and a bad input (expected to
# fail), each listed miss runs its mutant (expected to fail), and sby returns
# non-zero when a task ends otherwise or undecided
FORMAL_BUILD  ?= $(BUILD)/formal
FORMAL_PROOFS := config_loader host_bridge time_cycle
FORMAL_MISSES := host_port refresh_engine

formal:
	formal/mutate.sh $(abspath $(FORMAL_BUILD))/mutants
	cd formal && for proof in $(FORMAL_PROOFS) $(FORMAL_MISSES); do \
	    FORMAL_GEN=$(abspath $(FORMAL_BUILD))/mutants timeout 900 \
	        sby -f --prefix $(abspath $(FORMAL_BUILD))/$$proof $$proof.sby || exit 1; \
	done

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
