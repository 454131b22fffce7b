ROUTE_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Stages up to routing repair with the flow's constraints, in which scan
# enable is free. The final reports and the views are in functional mode.
route_run = $(PNR_ENV) FLOW_HOME=$(FLOW_HOME) PNR_BUILD=$(BUILD) PNR_SDC=constraints/$(1) \
	PNR_DONT_USE='$(DONT_USE)' QT_QPA_PLATFORM=offscreen TMPDIR=/tmp $(2) \
	$(OPENROAD) -exit -no_splash -threads $(THREADS)

.PHONY: tree cts grt route eco-timing finish gds views handoff check-mode-sdc

# CLOCK TREE
# The tree, the scan order on it and the repair are stages of their own, so
# that repair settings can change without a new tree.
STAMP_FILES_4_1_tree = $(PNR_SCRIPTS)/cts.tcl $(PNR_COMMON) constraints/flow.sdc $(BUILD)/3_3_place.odb
STAMP_TEXT_4_1_tree = $(DONT_USE) $(OPENROAD_VERSION)

STAMP_FILES_4_2_scan = $(PNR_SCRIPTS)/scan_order.tcl $(PNR_COMMON) constraints/flow.sdc \
	$(BUILD)/4_1_tree.odb $(BUILD)/scan_chains.tsv
STAMP_TEXT_4_2_scan = $(OPENROAD_VERSION)

STAMP_FILES_cts = $(PNR_SCRIPTS)/cts_repair.tcl $(PNR_COMMON) constraints/flow.sdc $(BUILD)/4_2_scan.odb
STAMP_TEXT_cts = $(DONT_USE) $(OPENROAD_VERSION)

tree: $(BUILD)/4_1_tree.odb
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_1_tree.odb: $(BUILD)/4_1_tree.sha256
	$(call route_run,flow.sdc) -log $(BUILD)/4_1_tree.log $(PNR_SCRIPTS)/cts.tcl

$(BUILD)/4_2_scan.odb: $(BUILD)/4_2_scan.sha256
	$(call route_run,flow.sdc) -log $(BUILD)/4_2_scan.log $(PNR_SCRIPTS)/scan_order.tcl

$(BUILD)/4_cts.odb: $(BUILD)/cts.sha256
	$(call route_run,flow.sdc) -log $(BUILD)/4_cts.log $(PNR_SCRIPTS)/cts_repair.tcl

# ROUTING
# Global routing and its repair end in a database of their own, which is
# read before detailed routing is started on it.
STAMP_FILES_5_1_grt = $(PNR_SCRIPTS)/route.tcl $(PNR_COMMON) constraints/flow.sdc $(BUILD)/4_cts.odb
STAMP_TEXT_5_1_grt = $(DONT_USE) $(OPENROAD_VERSION)

STAMP_FILES_route = $(PNR_SCRIPTS)/detail_route.tcl $(PNR_COMMON) constraints/flow.sdc $(BUILD)/5_1_grt.odb
STAMP_TEXT_route = $(OPENROAD_VERSION)

grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.sha256
	$(call route_run,flow.sdc) -log $(BUILD)/5_1_grt.log $(PNR_SCRIPTS)/route.tcl

$(BUILD)/5_route.odb: $(BUILD)/route.sha256
	$(call route_run,flow.sdc) -log $(BUILD)/5_route.log $(PNR_SCRIPTS)/detail_route.tcl

# TIMING ECO
# The last timing misses are repaired on the routed database with extracted
# parasitics, in three passes, each from the last one's extraction (5_2_eco_1
# to 5_2_eco_3). A pass with no miss passes the database through unchanged.
# One that repairs also hangs a register at a port that the tree clocks too
# late on a buffer of its own, mends nets near the slew and capacitance
# limits, and routes every net again on the guides of the incremental
# global route, since each incremental route of the changed nets stopped
# with DRT-1231. A full route can move the slew of a few fan-out nets,
# which only the next extraction shows, so a driver still over the slew or
# capacitance limit then takes its SLVT twin, which keeps every wire
# (eco_swap.tcl).
STAMP_FILES_5_2_eco = $(PNR_SCRIPTS)/eco_extract.tcl $(PNR_SCRIPTS)/eco_timing.tcl $(PNR_SCRIPTS)/eco_swap.tcl \
	$(PNR_COMMON) constraints/flow.sdc $(BUILD)/5_route.odb
STAMP_TEXT_5_2_eco = $(DONT_USE) $(OPENROAD_VERSION)

eco-timing: $(BUILD)/5_2_eco.odb

$(BUILD)/5_2_eco.odb: $(BUILD)/5_2_eco.sha256
	$(call route_run,flow.sdc) -log $(BUILD)/5_2_extract.log $(PNR_SCRIPTS)/eco_extract.tcl
	$(call route_run,flow.sdc,PNR_ECO_TO=5_2_eco_1) -log $(BUILD)/5_2_eco_1.log $(PNR_SCRIPTS)/eco_timing.tcl
	$(call route_run,flow.sdc,PNR_ECO_FROM=5_2_eco_1) -log $(BUILD)/5_2_extract_2.log $(PNR_SCRIPTS)/eco_extract.tcl
	$(call route_run,flow.sdc,PNR_ECO_FROM=5_2_eco_1 PNR_ECO_TO=5_2_eco_2) -log $(BUILD)/5_2_eco_2.log \
		$(PNR_SCRIPTS)/eco_timing.tcl
	$(call route_run,flow.sdc,PNR_ECO_FROM=5_2_eco_2) -log $(BUILD)/5_2_extract_3.log $(PNR_SCRIPTS)/eco_extract.tcl
	$(call route_run,flow.sdc,PNR_ECO_FROM=5_2_eco_2 PNR_ECO_TO=5_2_eco_3) -log $(BUILD)/5_2_eco_3.log \
		$(PNR_SCRIPTS)/eco_timing.tcl
	$(call route_run,flow.sdc,PNR_ECO_FROM=5_2_eco_3) -log $(BUILD)/5_2_extract_swap.log $(PNR_SCRIPTS)/eco_extract.tcl
	$(call route_run,flow.sdc,PNR_ECO_FROM=5_2_eco_3) -log $(BUILD)/5_2_swap.log $(PNR_SCRIPTS)/eco_swap.tcl

# FILL, FINAL DATABASE AND REPORTS
STAMP_FILES_finish = $(PNR_SCRIPTS)/finish.tcl $(PNR_COMMON) constraints/func.sdc constraints/flow.sdc $(BUILD)/5_2_eco.odb
STAMP_TEXT_finish = $(OPENROAD_VERSION)

FINAL_FILES := $(addprefix $(BUILD)/,6_final.odb 6_final.def 6_final.v 6_final.sdc \
	6_final_ss.spef 6_final_ff.spef $(DESIGN).lef $(DESIGN).png)

finish: $(FINAL_FILES)

$(FINAL_FILES) &: $(BUILD)/finish.sha256
	$(call route_run,func.sdc) -log $(BUILD)/6_final.log $(PNR_SCRIPTS)/finish.tcl

# GDS
# KLayout streams the DEF with the platform's layer map, so pins land on
# their own datatype with labels. Its technology file is a run-time copy
# whose LEF paths count from the DEF's folder, or the vias would be lost.
# Neither macro has a layout, so both stay empty cells.
GDS_LEFS := $(ROUTE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ROUTE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ROUTE_PLATFORM)/lef/fakeram7_64x256.lef \
	$(ROUTE_PLATFORM)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(ROUTE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

STAMP_FILES_gds = $(BUILD)/6_final.def $(PNR_SCRIPTS)/stream_gds.py $(ROUTE_PLATFORM)/KLayout/asap7.lyt \
	$(GDS_LEFS) $(GDS_CELLS)
STAMP_TEXT_gds = $(shell klayout -v)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(ROUTE_PLATFORM)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt \
		--lef-files $(GDS_LEFS) \
		--reference-dir $(BUILD)
	klayout -zz \
		-rd design_name=$(DESIGN) \
		-rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(GDS_CELLS)" \
		-rd allow_empty='fake.*' \
		-rd out_file=$@ \
		-rd tech_file=$(BUILD)/klayout.lyt \
		-r $(PNR_SCRIPTS)/stream_gds.py 2>&1 | tee $(BUILD)/6_gds.log

# TIMING VIEWS
# One session for each corner.
STAMP_FILES_views = $(PNR_SCRIPTS)/finish.tcl $(PNR_COMMON) constraints/func.sdc constraints/flow.sdc \
	$(BUILD)/6_final.odb $(BUILD)/6_final_ss.spef $(BUILD)/6_final_ff.spef
STAMP_TEXT_views = $(OPENROAD_VERSION)

VIEW_FILES := $(BUILD)/$(DESIGN)_ss.lib $(BUILD)/$(DESIGN)_ff.lib

views: $(VIEW_FILES)

$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/views.sha256
	PNR_VIEW_CORNER=$* $(call route_run,func.sdc) -log $(BUILD)/6_view_$*.log $(PNR_SCRIPTS)/finish.tcl

# HAND-OFF
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
STA ?= sta

# A mode SDC is read alone in plain sta with the kit's Liberty and the
# given netlist, once at SS and once at FF. Its clocks and constraint
# counts are held to those of the mode's own session, and written again it
# must come out unchanged.
sdc_check = failed=0; \
	mkdir -p $(BUILD)/sdc_check; \
	for corner in ss ff; do \
		CHECK_SDC=$(1) CHECK_FIGURES=$(2) CHECK_NETLIST=$(3) CHECK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			CHECK_READBACK=$(BUILD)/sdc_check/$$(basename $(1) .sdc)_$$corner.sdc \
			$(STA) -no_splash -exit scripts/check_mode_sdc.tcl 2>&1 \
			| tee $(BUILD)/sdc_check/$$(basename $(1) .sdc)_$$corner.log || failed=1; \
	done; \
	test $$failed = 0

# Each mode SDC is written by the timer from the mode as the sign-off run
# reads it on the final database, so that it sources nothing and holds
# the register clock pins that at_mean_arrival chose.
handoff: $(BUILD)/6_final.gds $(FINAL_FILES) $(VIEW_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef
	cp $(VIEW_FILES) $(HANDOFF)/
	cp $(BUILD)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp $(BUILD)/6_final_ss.spef $(HANDOFF)/$(DESIGN)_ss.spef
	cp $(BUILD)/6_final_ff.spef $(HANDOFF)/$(DESIGN)_ff.spef
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_SDC=$(HANDOFF)/$(DESIGN)_$$mode.sdc HANDOFF_FIGURES=$(BUILD)/sdc_$$mode.figures \
			$(call route_run,$$mode.sdc) -log $(BUILD)/6_sdc_$$mode.log $(PNR_SCRIPTS)/write_mode_sdc.tcl; \
		$(call sdc_check,$(HANDOFF)/$(DESIGN)_$$mode.sdc,$(BUILD)/sdc_$$mode.figures,$(HANDOFF)/$(DESIGN).v); \
	done
	cp $(BUILD)/scan_chains_tree.tsv $(HANDOFF)/$(DESIGN)_scan_chains.tsv

# One mode SDC against the hand-off netlist, for example a file that must
# fail (tests/cases/copied_func.sdc)
CHECK_SDC ?= $(HANDOFF)/$(DESIGN)_func.sdc
CHECK_MODE ?= func

check-mode-sdc:
	$(call sdc_check,$(CHECK_SDC),$(BUILD)/sdc_$(CHECK_MODE).figures,$(HANDOFF)/$(DESIGN).v)
