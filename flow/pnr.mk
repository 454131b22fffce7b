PNR_SDC := constraints/flow.sdc
PNR_SCRIPTS := flow/scripts
# A derivative (stepping B, flow/b.mk) reads its own settings over the
# base's and may run its own floorplan and global placement scripts; the
# base leaves these as they are.
PNR_SETTINGS ?=
PNR_ARRANGEMENT ?=
FLOORPLAN_SCRIPT ?= $(PNR_SCRIPTS)/floorplan.tcl
GLOBAL_PLACE_SCRIPT ?= $(PNR_SCRIPTS)/global_place.tcl
PNR_COMMON := $(PNR_SCRIPTS)/load.tcl $(PNR_SCRIPTS)/settings.tcl $(PNR_SETTINGS)
PNR_ENV = PNR_SETTINGS=$(PNR_SETTINGS) PNR_ARRANGEMENT=$(PNR_ARRANGEMENT)
OPENROAD ?= openroad
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
PNR_RUN = $(PNR_ENV) FLOW_HOME=$(FLOW_HOME) PNR_BUILD=$(BUILD) PNR_SDC=$(PNR_SDC) \
	PNR_DONT_USE='$(DONT_USE)' QT_QPA_PLATFORM=offscreen TMPDIR=/tmp $(OPENROAD) -exit -no_splash -threads 6

# STAGES
# Each stage reads the database of the one before and is redone only when
# the content of its script, its inputs or the common settings changes.
STAMP_FILES_2_1_floorplan = $(FLOORPLAN_SCRIPT) $(PNR_COMMON) $(BUILD)/1_synth.v
STAMP_FILES_2_2_scan = $(PNR_SCRIPTS)/scan_swap.tcl $(PNR_COMMON) $(BUILD)/2_1_floorplan.odb
STAMP_FILES_2_3_pdn = $(PNR_SCRIPTS)/pdn.tcl $(PNR_COMMON) $(BUILD)/2_2_scan.odb
STAMP_FILES_3_1_gpl = $(GLOBAL_PLACE_SCRIPT) $(PNR_COMMON) $(BUILD)/2_3_pdn.odb $(PNR_SDC)
STAMP_FILES_3_2_stitch = $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_COMMON) $(BUILD)/3_1_gpl.odb $(PNR_SDC)
STAMP_FILES_3_3_place = $(PNR_SCRIPTS)/place.tcl $(PNR_COMMON) $(BUILD)/3_2_stitch.odb $(PNR_SDC)
PNR_STAGES := 2_1_floorplan 2_2_scan 2_3_pdn 3_1_gpl 3_2_stitch 3_3_place
$(foreach stage,$(PNR_STAGES),$(eval STAMP_TEXT_$(stage) = $(OPENROAD_VERSION) $(FLOW_HOME) $(DONT_USE)$(if $(PNR_ARRANGEMENT), $(PNR_ARRANGEMENT))))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.sha256
	$(PNR_RUN) -log $(BUILD)/2_1_floorplan.log $(FLOORPLAN_SCRIPT)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.sha256
	$(PNR_RUN) -log $(BUILD)/2_2_scan.log $(PNR_SCRIPTS)/scan_swap.tcl

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_3_pdn.sha256
	$(PNR_RUN) -log $(BUILD)/2_3_pdn.log $(PNR_SCRIPTS)/pdn.tcl

$(BUILD)/3_1_gpl.odb: $(BUILD)/3_1_gpl.sha256
	$(PNR_RUN) -log $(BUILD)/3_1_gpl.log $(GLOBAL_PLACE_SCRIPT)

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_2_stitch.sha256
	$(PNR_RUN) -log $(BUILD)/3_2_stitch.log $(PNR_SCRIPTS)/scan_stitch.tcl

$(BUILD)/3_3_place.odb: $(BUILD)/3_3_place.sha256
	$(PNR_RUN) -log $(BUILD)/3_3_place.log $(PNR_SCRIPTS)/place.tcl

# TARGETS
.PHONY: floorplan scan-swap pdn global-place scan-stitch place ci-place check-floorplan
floorplan: $(BUILD)/2_1_floorplan.odb
scan-swap: $(BUILD)/2_2_scan.odb
pdn: $(BUILD)/2_3_pdn.odb
global-place: $(BUILD)/3_1_gpl.odb
scan-stitch: $(BUILD)/3_2_stitch.odb

place: $(BUILD)/3_3_place.odb
	CHECK_ODB=$< $(PNR_RUN) scripts/check_floorplan.tcl

# CI runs through global placement and the scan stitch, which takes a
# minute and lets the floorplan check read the chains.
PLACED_ODB ?= $(BUILD)/3_2_stitch.odb
ci-place: $(PLACED_ODB)

CHECK_ODB ?= $(PLACED_ODB)
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(PNR_RUN) scripts/check_floorplan.tcl

# The stitch also writes the chain table.
$(BUILD)/scan_chains.tsv: $(BUILD)/3_2_stitch.odb ;
