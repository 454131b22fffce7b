# STEPPING B
# Both late changes in the RTL (eco/eco1.patch and eco/eco2.patch on a copy
# of the frozen sources, synthesized as the base is, in flow/eco.mk), and
# the design implemented afresh in a tile of at most 30,000 um2 with spare
# cells. B runs the base's stage rules on its own build folder, with its own
# stamps, its settings read over the base's (flow/b/settings.tcl), and its
# own floorplan and global placement scripts, so that nothing of B's
# reaches the base's settings and stage scripts.
B_BUILD := build/$(DESIGN)_b
B_SETTINGS := flow/b/settings.tcl
B_VARS = PNR_SETTINGS=$(B_SETTINGS) FLOORPLAN_SCRIPT=flow/b/floorplan.tcl \
	GLOBAL_PLACE_SCRIPT=flow/b/global_place.tcl
# The synthesized netlist is made by the top-level rule in flow/eco.mk and
# taken as built below.
b_make = $(MAKE) --no-print-directory -o $(1)/1_synth.v BUILD=$(1) $(B_VARS) $(2)

.PHONY: b b-gpl b-place b-grt b-route b-signoff b-handoff b-check b-scan-sim b-picture

b: $(B_BUILD)/1_synth.v
	$(call b_make,$(B_BUILD)) finish gds

b-gpl: $(B_BUILD)/1_synth.v
	$(call b_make,$(B_BUILD)) $(B_BUILD)/3_1_gpl.odb

b-place: $(B_BUILD)/1_synth.v
	$(call b_make,$(B_BUILD)) $(B_BUILD)/3_3_place.odb

b-grt: $(B_BUILD)/1_synth.v
	$(call b_make,$(B_BUILD)) grt

b-route: $(B_BUILD)/1_synth.v
	$(call b_make,$(B_BUILD)) eco-timing

b-handoff: b
	$(call b_make,$(B_BUILD)) handoff

# B's floorplan check on its final database
b-check: b
	$(call b_make,$(B_BUILD)) check-floorplan CHECK_ODB=$(B_BUILD)/6_final.odb

b-scan-sim: b
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(B_BUILD)/6_final.odb SCAN_DIR=build/scan_sim_b

# Own checks and the sign-off run of hosho_ipp_b. The four-state check and
# the macro edge count run on B's patched sources.
b-signoff: b
	failed=0; \
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=build/xcheck_b \
		XCHECK_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(B_BUILD)/design.json"))["files"]))')" || failed=1; \
	$(MAKE) --no-print-directory macro-edges MACRO_EDGES_DIR=build/macro_edges_b \
		MACRO_EDGES_DESIGN=$(B_BUILD)/design.json || failed=1; \
	$(MAKE) --no-print-directory b-scan-sim || failed=1; \
	$(MAKE) --no-print-directory b-check || failed=1; \
	signoff run signoff/$(DESIGN)_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	exit $$failed

# FLOORPLAN CANDIDATES
# Each candidate of doc/plan.rst ("Stepping B") runs B's stages through
# global route in a folder of its own, from B's synthesized netlist. The
# candidates were compared without spare cells, which are placed after the
# choice and are the same in both (about 1% of the cells).
b-trial-%: $(B_BUILD)/1_synth.v
	mkdir -p $(B_BUILD)_$*
	cmp -s $< $(B_BUILD)_$*/1_synth.v || cp $< $(B_BUILD)_$*/1_synth.v
	$(call b_make,$(B_BUILD)_$*,PNR_ARRANGEMENT=$* GLOBAL_PLACE_SCRIPT=$(PNR_SCRIPTS)/global_place.tcl) \
		grt candidate-report drop-estimate

# The figures of a candidate after global route
.PHONY: candidate-report drop-estimate
candidate-report:
	$(PNR_RUN) -log $(BUILD)/5_1_candidate.log flow/b/candidate_report.tcl

# The flow's drop estimate on a placed database. Sign-off's drop check
# needs the routed design, so a candidate's estimate is read against the
# same estimate on the base's placed database (make drop-estimate).
drop-estimate:
	DROP_ODB=$(BUILD)/3_3_place.odb $(PNR_RUN) -log $(BUILD)/3_3_drop.log flow/b/drop_estimate.tcl

# CI
# B's bench on its patched sources, beside B's flow through global
# placement with its spare cells.
.PHONY: ci-b ci-b-bench
ci-b: | build/ci
	$(MAKE) --no-print-directory $(B_BUILD)/1_synth.v
	$(MAKE) --no-print-directory --keep-going --jobs=2 --output-sync=target ci-b-bench b-gpl

ci-b-bench: | build/ci
	signoff run signoff/$(DESIGN)_b.toml --only design,bench -j $(THREADS) --out build/ci/b
