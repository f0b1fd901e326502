include tools/tools.mk

LANES ?= 4
BUILD := build/flow
STAMPS := $(BUILD)/stamps
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# The stock flow, with the project's settings and hooks
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK := $(CURDIR)/$(BUILD)/orfs
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/lorca_dfa.v $(FLOW_TOOLS)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lorca_dfa/base
# Sessions of the project's own scripts outside the stock flow
OWN_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(USER) openroad -no_init -no_splash -exit flow/picture.tcl
MODES := flow func bist shift

# Inputs of each stage, by content; the settings file carries the parameters given to make
SYNTH_SETTINGS := $(STAMPS)/synth.settings
SYNTH_INPUTS = $(SYNTH_SETTINGS) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/flow.sdc tools/tools.mk
FLOORPLAN_INPUTS = $(BUILD)/synth/lorca_dfa.v flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/rc.tcl flow/write_def.tcl flow/picture.tcl constraints/flow.sdc \
  scripts/check_floorplan.tcl
PLACE_INPUTS = $(BUILD)/floorplan/lorca_dfa.def flow/config.mk flow/scan_stitch.tcl flow/rc.tcl flow/views.tcl \
  flow/check_place.tcl flow/report_timing.tcl flow/write_def.tcl flow/picture.tcl constraints/flow.sdc constraints/func.sdc constraints/bist.sdc \
  constraints/shift.sdc scripts/check_floorplan.tcl scripts/cell_mix.tcl

.PHONY: synth floorplan place do-synth do-floorplan do-place check-floorplan

# SYNTHESIS
synth:
	@mkdir -p $(STAMPS)
	@echo "LANES=$(LANES)" > $(SYNTH_SETTINGS)
	@flow/stamp.sh $(STAMPS)/synth $(SYNTH_INPUTS) && echo "synth: inputs unchanged" || $(MAKE) --no-print-directory do-synth

do-synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	LANES=$(LANES) NUM_CORES=8 $(SYNTHESIZE) $(BUILD)/synth constraints/flow.sdc $(RTL_FILES) \
	  > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042" $(BUILD)/synth/synth.log || true
	flow/stamp.sh -w $(STAMPS)/synth $(SYNTH_INPUTS)

# FLOORPLAN: outline, macros, pins, scan flops, taps and power grid
floorplan: synth
	@flow/stamp.sh $(STAMPS)/floorplan $(FLOORPLAN_INPUTS) && echo "floorplan: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-floorplan

do-floorplan:
	rm -rf $(FLOW_WORK) $(BUILD)/floorplan $(STAMPS)/place
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan
	mkdir -p $(BUILD)/floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(BUILD)/floorplan/lorca_dfa.odb
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(BUILD)/floorplan/lorca_dfa.def $(LAYOUT_TCL) flow/write_def.tcl
	DEF_FILE=$(BUILD)/floorplan/lorca_dfa.def PICTURE_FILE=$(BUILD)/floorplan/lorca_dfa.png PICTURE_LAYERS=M4,M8,M9 \
	  PICTURE_NETS=0 $(PICTURE) > $(BUILD)/floorplan/picture.log 2>&1
	$(MAKE) --no-print-directory check-floorplan STAGE=floorplan
	flow/stamp.sh -w $(STAMPS)/floorplan $(FLOORPLAN_INPUTS)

# PLACEMENT, through global placement and scan stitching
place: floorplan
	@flow/stamp.sh $(STAMPS)/place $(PLACE_INPUTS) && echo "place: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-place

do-place:
	rm -rf $(BUILD)/place
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(BUILD)/place
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(BUILD)/place/lorca_dfa.odb
	ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb DEF_FILE=$(BUILD)/place/lorca_dfa.def $(LAYOUT_TCL) flow/write_def.tcl
	cp $(FLOW_RESULTS)/scan_chains.txt $(BUILD)/place/scan_chains.txt
	DEF_FILE=$(BUILD)/place/lorca_dfa.def PICTURE_FILE=$(BUILD)/place/lorca_dfa.png PICTURE_LAYERS= \
	  PICTURE_NETS=0 $(PICTURE) > $(BUILD)/place/picture.log 2>&1
	ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb $(OWN_SESSION) $(LAYOUT_TCL) flow/check_place.tcl \
	  > $(BUILD)/place/check_place.log 2>&1 || { grep "^CHECK" $(BUILD)/place/check_place.log; exit 1; }
	grep "^CHECK" $(BUILD)/place/check_place.log
	@# A constraint that matches nothing, or any warning of the constraint check (such as an
	@# unconstrained endpoint), stops the flow, in every mode.
	@for mode in $(MODES); do \
	  ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb REPORT_DIR=$(BUILD)/place TIMING_MODE=$$mode $(OWN_SESSION) \
	    $(LAYOUT_TCL) flow/report_timing.tcl > $(BUILD)/place/timing_$$mode.log 2>&1 || { tail $(BUILD)/place/timing_$$mode.log; exit 1; }; \
	  grep "^TIMING: mode" $(BUILD)/place/timing_$$mode.log; \
	  if grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)|^Warning: There (is|are) " $(BUILD)/place/timing_$$mode.log; then \
	    echo "place: constraint fault in mode $$mode"; exit 1; fi; \
	done
	$(MAKE) --no-print-directory check-floorplan STAGE=place
	MIX_DEF=$(BUILD)/place/lorca_dfa.def MIX_SLVT_LIMIT=28 openroad -exit -no_splash -no_init scripts/cell_mix.tcl \
	  > $(BUILD)/place/cell_mix.txt 2>&1 || true
	@grep "^CELL\|^FIGURE" $(BUILD)/place/cell_mix.txt
	@grep -q "^CELL MIX PASS" $(BUILD)/place/cell_mix.txt
	flow/stamp.sh -w $(STAMPS)/place $(PLACE_INPUTS)

# OWN CHECKS of a stage's DEF against the floorplan and scan targets
check-floorplan:
	CHECK_DEF=$(BUILD)/$(STAGE)/lorca_dfa.def CHECK_CONFIG=flow/config.mk CHECK_STAGE=$(STAGE) \
	  CHECK_CHAINS=$(if $(filter place,$(STAGE)),1,0) openroad -exit -no_splash -no_init -threads 8 \
	  scripts/check_floorplan.tcl > $(BUILD)/$(STAGE)/check_floorplan.txt 2>&1 || true
	@grep -v "^\[INFO\|^read\|^OpenROAD\|^Features\|^This program\|^Components" $(BUILD)/$(STAGE)/check_floorplan.txt
	@grep -q "^FLOORPLAN CHECK PASS" $(BUILD)/$(STAGE)/check_floorplan.txt
