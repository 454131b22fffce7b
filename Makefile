SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

DESIGN := hosho_ipp
CONFIG := signoff/$(DESIGN).toml
BUILD := build/$(DESIGN)
# THREADS is ABC's and the patch solver's job count and OpenROAD's count
# while it loads. Every OpenROAD stage that places, repairs or routes sets
# its own count, since a router's result can depend on its count, so no
# layout follows THREADS.
THREADS ?= 4
# Sign-off runs go side by side in the last step of make signoff, so each
# keeps to four jobs whatever the flow's thread count.
SIGNOFF_JOBS ?= 4

# Checks that CI runs on the sources.
CI_CHECKS ?= lock,design,bench,coverage,mutants

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth bench ci ci-bench ci-eco-bench ci-flow ci-early ci-check signoff clean FORCE
all: synth

# BUILD FOLDER
# build/ is either a plain folder or a link to a cache, which may be missing
# on a fresh machine.
build:
	if [ -L $@ ]; then mkdir -p "$$(readlink $@)"; else mkdir -p $@; fi

$(BUILD) build/ci: | build
	mkdir -p $@

# CONTENT STAMPS
# A stage depends on build/hosho_ipp/STAGE.sha256, which holds the hashes of
# STAMP_FILES_STAGE and the text of STAMP_TEXT_STAGE. The file is rewritten
# only when that content changes, so touching an input redoes nothing.
$(BUILD)/%.sha256: $$(STAMP_FILES_$$*) FORCE | $(BUILD)
	@{ sha256sum $(STAMP_FILES_$*); echo '$(STAMP_TEXT_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
ORFS_WORK := $(CURDIR)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
# The platform's list, and DFFHQx4 in every Vt. Yosys would map each flop to
# DFFHQx4, which has no scan twin, where DFFHQN is later swapped for SDFH.
# The platform assigns DONT_USE_CELLS itself, so only the command line wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

STAMP_FILES_synth = design.json $(RTL_FILES) flow/config.mk constraints/flow.sdc
STAMP_TEXT_synth = $(DONT_USE) $(shell yosys -V)

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb
	cp $(ORFS_RESULTS)/1_synth.sdc $(BUILD)/1_synth.sdc
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# PHYSICAL STAGES
ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
include flow/route.mk
include flow/checks.mk
include flow/eco.mk
include flow/b.mk
else
ci-place check-floorplan $(BUILD)/6_final.odb $(BUILD)/6_final.gds:
	@echo "flow/pnr.mk is missing, so there is no physical flow to run" >&2
	@exit 1
endif

PLACED_ODB ?= $(BUILD)/3_place.odb

# BENCH
bench: | build
	signoff run $(CONFIG) --only design,bench -j $(THREADS) --out build/bench

# CI
# The bench runs beside the flow, so a failing bench does not hide a failing
# flow. The early checks and the floorplan check need the placed database.
ci: | build/ci
	$(MAKE) --keep-going --jobs=4 --output-sync=target ci-bench ci-flow ci-eco-bench ci-b

ci-bench: | build/ci
	signoff run $(CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/ci/bench

# The patched benches of the ECO revisions run on their patched sources.
ci-eco-bench: | build/ci
	$(MAKE) build/$(DESIGN)_eco1/src/design.json build/$(DESIGN)_eco2/src/design.json
	signoff run signoff/$(DESIGN)_eco1.toml --only design,bench -j $(THREADS) --out build/ci/eco1
	signoff run signoff/$(DESIGN)_eco2.toml --only design,bench -j $(THREADS) --out build/ci/eco2

ci-flow:
	$(MAKE) ci-place
	$(MAKE) --keep-going ci-early ci-check

ci-early: | build/ci
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/ci/early

ci-check: check-floorplan

# SIGN-OFF
# Every script and the whole run go ahead when one of them fails, and the
# target fails at the end if any did. Stepping B's flow runs beside the
# base's and its own checks; the base's sign-off run and the ECO stages
# start once B's flow has ended, and B's sign-off goes beside the two ECO
# sign-off runs. With B's timing ECO beside the base's sign-off run and an
# ECO stage, the machine's 47 GB ran out (run 20).
signoff: | build
	failed=0; \
	$(MAKE) b > build/b_flow.log 2>&1 & b_flow=$$!; \
	$(MAKE) $(BUILD)/6_final.odb $(BUILD)/6_final.gds || failed=1; \
	$(MAKE) xcheck || failed=1; \
	$(MAKE) macro-edges || failed=1; \
	$(MAKE) scan-sim SCAN_ODB=$(BUILD)/6_final.odb SCAN_DIR=build/scan_sim_final || failed=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD)/6_final.odb || failed=1; \
	wait $$b_flow || failed=1; \
	tail -n 20 build/b_flow.log; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_$(DESIGN).log 2>&1 & base=$$!; \
	$(MAKE) eco || failed=1; \
	wait $$base || failed=1; \
	cat build/signoff_$(DESIGN).log; \
	$(MAKE) b-signoff > build/b_signoff.log 2>&1 & b_signoff=$$!; \
	$(MAKE) -j2 eco-signoff || failed=1; \
	wait $$b_signoff || failed=1; \
	cat build/b_signoff.log; \
	exit $$failed

clean:
	rm -rf $(BUILD) build/orfs build/ci build/bench build/signoff
