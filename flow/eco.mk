# ECO REVISIONS
# A revision applies its RTL patches to a copy of the frozen sources,
# synthesizes that copy exactly as the base is synthesized, and patches the
# routed database of the revision that it starts from. The base RTL,
# scripts and databases are left as they are.
ECO_REVISIONS := $(sort $(patsubst eco/%.patch,%,$(wildcard eco/eco*.patch)))

# eco1's patch comes from ABC's runeco. eco2's patch is a written netlist
# on the frozen nets, which eco_diff.py proves like a derived one.
ECO_PATCHES_eco1 := eco/eco1.patch
ECO_FROM_eco1 := build/$(DESIGN)
ECO_METHODS_eco1 := runeco
ECO_PATCHES_eco2 := eco/eco1.patch eco/eco2.patch
ECO_FROM_eco2 := build/$(DESIGN)_eco1
ECO_METHODS_eco2 := given
ECO_GIVEN_eco2 := eco/eco2_cells.txt

# Stepping B takes both changes into its RTL and is implemented afresh.
ECO_PATCHES_b := eco/eco1.patch eco/eco2.patch

ECO_MACRO_LIBERTY := $(addprefix $(ROUTE_PLATFORM)/lib/NLDM/,fakeram7_64x256.lib fakeregfile_64x64.lib)
ECO_LIBERTY := $(SCAN_LIBERTY) $(ECO_MACRO_LIBERTY)
ECO_MAP_LIBERTY := $(foreach lib,$(SCAN_LIBERTY),$(if $(findstring _SEQ_,$(lib)),,$(lib)))
ECO_READ_LIBERTY := $(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);)

eco_run = FLOW_HOME=$(FLOW_HOME) PNR_BUILD=$(1) PNR_SDC=constraints/flow.sdc PNR_DONT_USE='$(DONT_USE)' \
	QT_QPA_PLATFORM=offscreen TMPDIR=/tmp $(OPENROAD) -exit -no_splash -threads $(THREADS)

# PATCHED SOURCES AND THEIR SYNTHESIS
# Each ECO revision and stepping B apply their RTL patches to a copy of the
# frozen sources and synthesize the copy as the base is synthesized.
define patched_design
PATCHED_BUILD_$(1) := build/$(DESIGN)_$(1)

# The stamp holds the names and hashes of the patches, so that another
# patch list redoes the copy even when its files are older.
$$(PATCHED_BUILD_$(1))/patches.sha256: $$(ECO_PATCHES_$(1)) FORCE | build
	mkdir -p $$(PATCHED_BUILD_$(1))
	@sha256sum $$(ECO_PATCHES_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The copy keeps the project's layout, so its synthesis reads the same
# relative paths and unchanged modules come out identical. The revision's
# design file points the bench and the checks at the patched copy.
$$(PATCHED_BUILD_$(1))/src/design.json: $$(PATCHED_BUILD_$(1))/patches.sha256 design.json $$(RTL_FILES) flow/config.mk \
		constraints/flow.sdc | build
	rm -rf $$(PATCHED_BUILD_$(1))/src
	mkdir -p $$(PATCHED_BUILD_$(1))/src
	rsync -a --exclude build --exclude .git ./ $$(PATCHED_BUILD_$(1))/src/
	for patch in $$(ECO_PATCHES_$(1)); do patch -p1 --no-backup-if-mismatch -d $$(PATCHED_BUILD_$(1))/src < $$$$patch; done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		design["model"] = prefix + design["model"]; design["spec"] = prefix + design["spec"]; \
		design["flow"]["config"] = prefix + design["flow"]["config"]; \
		design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' \
		$$@ $$(PATCHED_BUILD_$(1))/src $$(PATCHED_BUILD_$(1))/design.json
	touch $$@

# SYNTHESIS
$$(PATCHED_BUILD_$(1))/1_synth.v: $$(PATCHED_BUILD_$(1))/src/design.json
	cd $$(PATCHED_BUILD_$(1))/src && $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$$(CURDIR)/$$(PATCHED_BUILD_$(1))/src/flow/config.mk \
		WORK_HOME=$$(CURDIR)/$$(PATCHED_BUILD_$(1))/orfs \
		NUM_CORES=$$(THREADS) \
		DONT_USE_CELLS='$$(DONT_USE)' clean_synth
	cd $$(PATCHED_BUILD_$(1))/src && $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$$(CURDIR)/$$(PATCHED_BUILD_$(1))/src/flow/config.mk \
		WORK_HOME=$$(CURDIR)/$$(PATCHED_BUILD_$(1))/orfs \
		NUM_CORES=$$(THREADS) \
		DONT_USE_CELLS='$$(DONT_USE)' synth
	cp $$(PATCHED_BUILD_$(1))/orfs/results/asap7/$$(DESIGN)/base/1_synth.sdc $$(PATCHED_BUILD_$(1))/1_synth.sdc
	cp $$(PATCHED_BUILD_$(1))/orfs/results/asap7/$$(DESIGN)/base/1_2_yosys.v $$@

endef

.PHONY: eco eco-signoff $(ECO_REVISIONS) $(addsuffix -signoff,$(ECO_REVISIONS)) $(addsuffix -picture,$(ECO_REVISIONS))

eco: $(ECO_REVISIONS)
eco-signoff: $(addsuffix -signoff,$(ECO_REVISIONS))

define eco_revision
ECO_BUILD_$(1) := build/$(DESIGN)_$(1)

$(1): $$(ECO_BUILD_$(1))/6_final.gds

# NETLISTS COMPARED
# The frozen side is the netlist that the routed database holds, so every
# net that the patch reuses is found by its own driver there.
$$(ECO_BUILD_$(1))/frozen.v: $$(ECO_FROM_$(1))/5_2_eco.odb tests/scan/write_netlist.tcl | build
	mkdir -p $$(ECO_BUILD_$(1))
	SCAN_ODB=$$< SCAN_NETLIST=$$@ $$(OPENROAD) -exit -no_splash -threads $$(THREADS) \
		-log $$(ECO_BUILD_$(1))/frozen.log tests/scan/write_netlist.tcl

$$(ECO_BUILD_$(1))/frozen.json: $$(ECO_BUILD_$(1))/frozen.v
	yosys -q -l $$(ECO_BUILD_$(1))/frozen_json.log \
		-p '$$(ECO_READ_LIBERTY) read_verilog $$<; hierarchy -top $$(DESIGN); write_json $$@'

$$(ECO_BUILD_$(1))/patched.json: $$(ECO_BUILD_$(1))/1_synth.v
	yosys -q -l $$(ECO_BUILD_$(1))/patched_json.log \
		-p '$$(ECO_READ_LIBERTY) read_verilog $$<; hierarchy -top $$(DESIGN); \
		setattr -mod -unset keep_hierarchy; flatten -separator /; write_json $$@'

# PATCH
$$(ECO_BUILD_$(1))/eco_patch.tcl: $$(ECO_BUILD_$(1))/frozen.json $$(ECO_BUILD_$(1))/patched.json flow/scripts/eco_diff.py \
		$$(ECO_GIVEN_$(1))
	rm -rf $$(ECO_BUILD_$(1))/eco_problems
	mkdir -p $$(ECO_BUILD_$(1))/eco_problems
	python3 flow/scripts/eco_diff.py \
		--frozen $$(ECO_BUILD_$(1))/frozen.json \
		--patched $$(ECO_BUILD_$(1))/patched.json \
		--liberty $$(ECO_LIBERTY) \
		--map-liberty $$(ECO_MAP_LIBERTY) \
		--dont-use '$$(DONT_USE)' \
		--inserted 'scan_in*' 'scan_out*' \
		--prefix $(1) \
		--work $$(ECO_BUILD_$(1))/eco_problems \
		--jobs $$(THREADS) \
		--methods $$(ECO_METHODS_$(1)) \
		$$(if $$(ECO_GIVEN_$(1)),--given $$(ECO_GIVEN_$(1))) \
		--out $$@.new | tee $$(ECO_BUILD_$(1))/eco_patch.log
	mv $$@.new $$@

# ROUTED DATABASE
$$(ECO_BUILD_$(1))/5_2_route.odb: $$(ECO_BUILD_$(1))/eco_patch.tcl $$(ECO_FROM_$(1))/5_2_eco.odb \
		flow/scripts/eco_apply.tcl $$(PNR_COMMON)
	cp $$(ECO_FROM_$(1))/power_sources.toml $$(ECO_BUILD_$(1))/power_sources.toml
	ECO_START=$$(ECO_FROM_$(1))/5_2_eco.odb \
	ECO_PATCH=$$(ECO_BUILD_$(1))/eco_patch.tcl \
	ECO_PREFIX=$(1) \
	ECO_CHAINS=$$(ECO_FROM_$(1))/scan_chains_tree.tsv \
	$$(call eco_run,$$(ECO_BUILD_$(1))) -log $$(ECO_BUILD_$(1))/5_2_eco.log flow/scripts/eco_apply.tcl

# FLAVOUR SWAPS AND CLOCK SLEW
# The routed database is extracted in a session of its own, and drivers of
# pins over the slew or capacitance limit, and logic cells and flops on
# paths left below the margins, take another flavour of their own type,
# which changes no wire. The clock slew of every register is then read at
# TT, and a register over the limit stops the stage.
$$(ECO_BUILD_$(1))/5_2_eco.odb: $$(ECO_BUILD_$(1))/5_2_route.odb flow/scripts/eco_extract.tcl flow/scripts/eco_vt.tcl \
		flow/scripts/eco_clock.tcl $$(PNR_COMMON) constraints/func.sdc
	PNR_ECO_FROM=5_2_route $$(call eco_run,$$(ECO_BUILD_$(1))) -log $$(ECO_BUILD_$(1))/5_2_extract.log \
		flow/scripts/eco_extract.tcl
	PNR_ECO_FROM=5_2_route PNR_ECO_TO=5_2_eco $$(call eco_run,$$(ECO_BUILD_$(1))) -log $$(ECO_BUILD_$(1))/5_2_vt.log \
		flow/scripts/eco_vt.tcl
	ECO_CLOCK_ODB=5_2_eco ECO_CLOCK_SPEF=5_2_route ECO_CLOCK_SDC=constraints/func.sdc \
		$$(call eco_run,$$(ECO_BUILD_$(1))) -log $$(ECO_BUILD_$(1))/5_2_clock.log flow/scripts/eco_clock.tcl

# FINISH AND GDS
# The base rules run on the revision's folder. Its ECO database is taken
# as built, so that make does not look for the stages before it there.
$$(ECO_BUILD_$(1))/6_final.gds: $$(ECO_BUILD_$(1))/5_2_eco.odb
	$$(MAKE) --no-print-directory -o $$< BUILD=$$(ECO_BUILD_$(1)) finish gds

# The new cells, highlighted on the final database
$(1)-picture: $$(ECO_BUILD_$(1))/6_final.gds
	PICTURE_ODB=$$(ECO_BUILD_$(1))/6_final.odb PICTURE_PATCH=$$(ECO_BUILD_$(1))/eco_patch.tcl \
	PICTURE_PNG=$$(ECO_BUILD_$(1))/$(1)_cells.png QT_QPA_PLATFORM=offscreen \
		$$(OPENROAD) -gui -no_splash -log $$(ECO_BUILD_$(1))/$(1)_picture.log scripts/eco_picture.tcl

$(1)-handoff: $$(ECO_BUILD_$(1))/6_final.gds
	$$(MAKE) --no-print-directory -o $$(ECO_BUILD_$(1))/5_2_eco.odb BUILD=$$(ECO_BUILD_$(1)) handoff

# The four-state check and the macro edge count run on the revision's own
# patched sources.
$(1)-signoff: $$(ECO_BUILD_$(1))/6_final.gds
	failed=0; \
	$$(MAKE) --no-print-directory xcheck XCHECK_DIR=build/xcheck_$(1) \
		XCHECK_RTL="$$$$(python3 -c 'import json; print(" ".join(json.load(open("$$(ECO_BUILD_$(1))/design.json"))["files"]))')" || failed=1; \
	$$(MAKE) --no-print-directory macro-edges MACRO_EDGES_DIR=build/macro_edges_$(1) \
		MACRO_EDGES_DESIGN=$$(ECO_BUILD_$(1))/design.json || failed=1; \
	$$(MAKE) scan-sim SCAN_ODB=$$(ECO_BUILD_$(1))/6_final.odb SCAN_DIR=build/scan_sim_$(1) || failed=1; \
	FROZEN_START=$$(ECO_FROM_$(1))/6_final.odb FROZEN_ODB=$$(ECO_BUILD_$(1))/6_final.odb \
		$$(OPENROAD) -exit -no_splash -threads 2 scripts/check_frozen.tcl || failed=1; \
	signoff run signoff/$$(DESIGN)_$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) || failed=1; \
	exit $$$$failed
endef

# The finish and GDS rules are run again with BUILD set to a revision's
# folder, where these rules would name the same files.
ifeq ($(BUILD),build/$(DESIGN))
$(foreach revision,eco1 eco2,$(eval $(call eco_revision,$(revision))))
$(foreach revision,eco1 eco2 b,$(eval $(call patched_design,$(revision))))
handoff: $(addsuffix -handoff,$(ECO_REVISIONS))
endif

# FAULTS FOR THE FLAVOUR STAGE'S SLEW CHECKS
# Outside CI, since each starts from an ECO revision's databases. A leaf
# driver of eco1's clock tree made BUFx2 must stop the clock check; eco2's
# configuration-gate driver made INVxp67 puts pins over the slew limit at
# SS, which the flavour stage must mend or stop on. Each fault's logs are
# kept in its folder.
ECO_FAULTS := build/eco_faults
ECO_FAULT_CLOCK_PIN := u_ingress/u_desc_queue/entries\[981\]$$_DFF_P_:CLK
ECO_FAULT_SLEW_PIN := u_config/eco2_c89:B

.PHONY: eco-faults
eco-faults: build/$(DESIGN)_eco1/5_2_eco.odb build/$(DESIGN)_eco2/5_2_eco.odb
	rm -rf $(ECO_FAULTS)
	mkdir -p $(ECO_FAULTS)/clock $(ECO_FAULTS)/slew
	FAULT_IN=build/$(DESIGN)_eco1/5_2_eco.odb FAULT_OUT=$(ECO_FAULTS)/clock/5_2_eco.odb \
		FAULT_PIN='$(ECO_FAULT_CLOCK_PIN)' FAULT_MASTER=BUFx2_ASAP7_75t_L \
		$(call eco_run,$(ECO_FAULTS)/clock) -log $(ECO_FAULTS)/clock/weaken.log tests/eco_faults/weaken.tcl
	cp build/$(DESIGN)_eco1/5_2_route.spef $(ECO_FAULTS)/clock/5_2_route.spef
	if ECO_CLOCK_ODB=5_2_eco ECO_CLOCK_SPEF=5_2_route ECO_CLOCK_SDC=constraints/func.sdc \
		$(call eco_run,$(ECO_FAULTS)/clock) -log $(ECO_FAULTS)/clock/check.log flow/scripts/eco_clock.tcl \
		> $(ECO_FAULTS)/clock/check.out 2>&1; \
		then echo "eco-faults: the clock check passed a weak leaf driver" >&2; exit 1; fi
	grep 'Error: .*register clock pins over 60 ps at TT' $(ECO_FAULTS)/clock/check.out
	FAULT_IN=build/$(DESIGN)_eco2/5_2_route.odb FAULT_OUT=$(ECO_FAULTS)/slew/5_2_route.odb \
		FAULT_PIN='$(ECO_FAULT_SLEW_PIN)' FAULT_MASTER=INVxp67_ASAP7_75t_R \
		$(call eco_run,$(ECO_FAULTS)/slew) -log $(ECO_FAULTS)/slew/weaken.log tests/eco_faults/weaken.tcl
	cp build/$(DESIGN)_eco2/5_2_route.spef $(ECO_FAULTS)/slew/5_2_route.spef
	PNR_ECO_FROM=5_2_route PNR_ECO_TO=5_2_eco $(call eco_run,$(ECO_FAULTS)/slew) -log $(ECO_FAULTS)/slew/vt.log \
		flow/scripts/eco_vt.tcl > $(ECO_FAULTS)/slew/vt.out 2>&1 || true
	grep -E 'eco vt: [1-9][0-9]* slew and capacitance violations before the swaps' $(ECO_FAULTS)/slew/vt.out
	if ! grep 'Error: .*still over the slew or capacitance limit' $(ECO_FAULTS)/slew/vt.out; then \
		grep -E 'pins over a limit\)$$' $(ECO_FAULTS)/slew/vt.out && \
		grep -x 'eco vt: 0 slew and capacitance violations' $(ECO_FAULTS)/slew/vt.out; fi
	@echo "eco-faults: every fault was caught"
