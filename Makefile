include tools/tools.mk
.DEFAULT_GOAL := place

# LEVELS
# LEVEL names the block: lorca_dfa, the released three-lane block,
# lorca_dfa4, the four-lane derivative, or lorca_dfa4_1g25, the four-lane
# block's 1.25 GHz grade. Each has its design description, its sign-off
# configuration and a build folder of its own, so all build side by side.
# The derivatives' flow settings add to the three-lane ones, and the grade's
# to the four-lane ones.
LEVEL ?= lorca_dfa
ifeq ($(LEVEL),lorca_dfa)
DESIGN_JSON := design.json
LEVEL_DIR := build
FLOW_SETTINGS := flow/config.mk
else ifeq ($(LEVEL),lorca_dfa4_1g25)
DESIGN_JSON := designs/$(LEVEL).json
LEVEL_DIR := build/$(LEVEL)
FLOW_SETTINGS := flow/config.mk flow/lorca_dfa4.mk flow/$(LEVEL).mk
else
DESIGN_JSON := designs/$(LEVEL).json
LEVEL_DIR := build/$(LEVEL)
FLOW_SETTINGS := flow/config.mk flow/$(LEVEL).mk
endif
# CONSTRAINTS
# SDC_DIR holds the level's constraints by mode (flow, func, bist, shift),
# which the project's scripts read in place. A grade's own folder sets its
# clock and sources the shared files; the flow's stages and the hand-off
# models read copies away from that folder, so they get it as one file.
SDC_DIR := $(if $(wildcard constraints/$(LEVEL)/func.sdc),constraints/$(LEVEL),constraints)
export SDC_DIR
SDC_SHARED := constraints/flow.sdc constraints/func.sdc constraints/bist.sdc constraints/shift.sdc
SDC_FILES := $(sort $(SDC_SHARED) $(wildcard $(SDC_DIR)/*.sdc)) scripts/flat_sdc.py
ifeq ($(SDC_DIR),constraints)
FLOW_SDC := constraints/flow.sdc
else
FLOW_SDC := $(LEVEL_DIR)/flow/synth/flow.sdc
endif
# SDC_COPY MODE FILE: the mode's constraints as one file
SDC_COPY = python3 scripts/flat_sdc.py $(SDC_DIR)/$(1).sdc $(2)
$(if $(wildcard $(DESIGN_JSON)),,$(error level $(LEVEL) has no design description $(DESIGN_JSON)))
# The lane count is the design's define LORCA_LANES, which the RTL, synthesis
# and the testbench read alike.
LANES := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['defines']['LORCA_LANES'])")
# The design's defines as NAME=VALUE words, which synthesis and the
# equivalence check take as the bench does
DEFINES := $(shell python3 -c "import json; print(' '.join(k + '=' + v for k, v in sorted(json.load(open('$(DESIGN_JSON)'))['defines'].items())))")
# The mission clock's period, which the gate-level runs of the bench take
CLK_PERIOD_NS := $(shell python3 -c "import json; print([c['period_ns'] for c in json.load(open('$(DESIGN_JSON)'))['clocks'] if c['port'] == 'clk'][0])")
BUILD := $(LEVEL_DIR)/flow
STAMPS := $(BUILD)/stamps
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# The stock flow, with the project's settings and hooks
FLOW_CONFIG := $(CURDIR)/$(lastword $(FLOW_SETTINGS))
FLOW_WORK := $(CURDIR)/$(BUILD)/orfs
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/lorca_dfa.v SDC_FILE=$(CURDIR)/$(FLOW_SDC) $(FLOW_TOOLS)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lorca_dfa/base
# Sessions of the project's own scripts outside the stock flow
OWN_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
# The unit picture needs a Python with the klayout module
PYTHON_EXE ?= python3
PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(USER) openroad -no_init -no_splash -exit flow/picture.tcl
MODES := flow func bist shift
# The requirements' Vt mix: SLVT at most 28% of cells, held at placement and
# on the final layout
SLVT_LIMIT_PCT := 28

# Inputs of each stage, by content; the settings file carries the parameters given to make
SYNTH_SETTINGS := $(STAMPS)/synth.settings
SYNTH_INPUTS = $(SYNTH_SETTINGS) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) tools/tools.mk
FLOORPLAN_INPUTS = $(BUILD)/synth/lorca_dfa.v $(FLOW_SETTINGS) flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/rc.tcl flow/write_def.tcl flow/picture.tcl $(SDC_FILES) \
  scripts/check_floorplan.tcl flow/kit_views.tcl
PLACE_INPUTS = $(BUILD)/floorplan/lorca_dfa.def $(FLOW_SETTINGS) flow/post_place.tcl flow/spares.tcl flow/spare_mix.tcl flow/scan_stitch.tcl flow/rc.tcl flow/views.tcl \
  flow/check_place.tcl flow/report_timing.tcl flow/write_def.tcl flow/picture.tcl $(SDC_FILES) \
  scripts/check_floorplan.tcl flow/kit_views.tcl scripts/cell_mix.tcl
MODE_SDC = $(SDC_FILES)
CTS_INPUTS = $(BUILD)/place/lorca_dfa.def $(FLOW_SETTINGS) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/port_buffers.tcl flow/rc.tcl \
  flow/views.tcl flow/report_timing.tcl flow/write_def.tcl $(MODE_SDC) scripts/clock_report.tcl scripts/check_floorplan.tcl \
  flow/kit_views.tcl
ROUTE_INPUTS = $(BUILD)/cts/lorca_dfa.def $(FLOW_SETTINGS) flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/port_buffers.tcl flow/rc.tcl flow/views.tcl \
  flow/report_timing.tcl \
  flow/write_def.tcl $(MODE_SDC) scripts/clock_report.tcl scripts/check_floorplan.tcl \
  flow/kit_views.tcl
ECO_INPUTS = $(BUILD)/route/lorca_dfa.def $(FLOW_SETTINGS) flow/cts.mk flow/route.mk flow/eco.tcl flow/port_buffers.tcl flow/routed_session.tcl $(ECO_HOLD_REPAIR) \
  flow/rc.tcl flow/views.tcl \
  flow/report_timing.tcl flow/write_def.tcl $(MODE_SDC) scripts/clock_report.tcl scripts/check_floorplan.tcl \
  flow/kit_views.tcl
FINAL_INPUTS = $(BUILD)/eco/lorca_dfa.def $(FLOW_SETTINGS) flow/route.mk flow/rc.tcl flow/write_def.tcl \
  scripts/check_floorplan.tcl flow/kit_views.tcl scripts/cell_mix.tcl flow/picture.tcl scripts/picture_units.py
# A setting of the stock flow, as it resolves with the project's
FLOW_SETTING = $(shell $(FLOW_MAKE) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: scan-start-fault synth floorplan place equiv cts route final do-synth do-floorplan do-place do-cts do-route do-final check-floorplan \
  stage-timing stage-clocks handoff do-handoff handoff-fault

# SYNTHESIS
synth:
	@mkdir -p $(STAMPS)
	@echo "$(DEFINES)" > $(SYNTH_SETTINGS)
	@flow/stamp.sh $(STAMPS)/synth $(SYNTH_INPUTS) && echo "synth: inputs unchanged" || $(MAKE) --no-print-directory do-synth

do-synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(if $(filter constraints,$(SDC_DIR)),,$(call SDC_COPY,flow,$(FLOW_SDC)))
	LANES=$(LANES) DEFINES="$(DEFINES)" NUM_CORES=8 $(SYNTHESIZE) $(BUILD)/synth $(FLOW_SDC) $(RTL_FILES) \
	  > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042" $(BUILD)/synth/synth.log || true
	flow/stamp.sh -w $(STAMPS)/synth $(SYNTH_INPUTS)

# FLOORPLAN: outline, macros, pins, scan flops, taps and power grid
floorplan: synth
	@flow/stamp.sh $(STAMPS)/floorplan $(FLOORPLAN_INPUTS) && echo "floorplan: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-floorplan

do-floorplan:
	rm -rf $(FLOW_WORK) $(BUILD)/floorplan $(STAMPS)/place $(STAMPS)/cts $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/final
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
	rm -rf $(BUILD)/place $(STAMPS)/cts $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/final
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(BUILD)/place
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(BUILD)/place/lorca_dfa.odb
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(BUILD)/place/lorca_dfa.sdc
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
	MIX_DEF=$(BUILD)/place/lorca_dfa.def MIX_SLVT_LIMIT=$(SLVT_LIMIT_PCT) openroad -exit -no_splash -no_init scripts/cell_mix.tcl \
	  > $(BUILD)/place/cell_mix.txt 2>&1 || true
	@grep "^CELL\|^FIGURE" $(BUILD)/place/cell_mix.txt
	@grep -q "^CELL MIX PASS" $(BUILD)/place/cell_mix.txt
	flow/stamp.sh -w $(STAMPS)/place $(PLACE_INPUTS)

# EQUIVALENCE of the placed netlist, chains stitched, with the RTL
EQUIV_DIR := $(BUILD)/equiv

equiv: place
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	ODB_FILE=$(BUILD)/place/lorca_dfa.odb NETLIST_FILE=$(EQUIV_DIR)/lorca_dfa.v \
	  FUNCTION_NETLIST_FILE=$(EQUIV_DIR)/lorca_dfa_function.v $(LAYOUT_TCL) flow/write_netlist.tcl \
	  > $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail $(EQUIV_DIR)/write_netlist.log; exit 1; }
	@grep "^NETLIST" $(EQUIV_DIR)/write_netlist.log
	LANES=$(LANES) DEFINES="$(DEFINES)" $(EQUIV_CHECK) $(EQUIV_DIR) $(EQUIV_DIR)/lorca_dfa_function.v $(BUILD)/synth/stages $(RTL_FILES)

# CLOCK TREE: detailed placement, the tree, and setup and hold repair at both corners
cts: place
	@flow/stamp.sh $(STAMPS)/cts $(CTS_INPUTS) && echo "cts: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-cts

do-cts:
	rm -rf $(BUILD)/cts $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/final
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/4_* \
	  $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	cp $(BUILD)/place/lorca_dfa.odb $(FLOW_RESULTS)/3_3_place_gp.odb
	cp $(BUILD)/place/lorca_dfa.sdc $(FLOW_RESULTS)/2_floorplan.sdc
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	mkdir -p $(BUILD)/cts
	cp $(FLOW_RESULTS)/4_cts.odb $(BUILD)/cts/lorca_dfa.odb
	cp $(FLOW_RESULTS)/4_cts.sdc $(BUILD)/cts/lorca_dfa.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(BUILD)/cts/scan_chains.txt
	grep "^SCAN: hops" $(FLOW_WORK)/logs/asap7/lorca_dfa/base/4_1_cts.log
	ODB_FILE=$(FLOW_RESULTS)/4_cts.odb DEF_FILE=$(BUILD)/cts/lorca_dfa.def $(LAYOUT_TCL) flow/write_def.tcl
	grep "^SRAM CLOCK" $(FLOW_WORK)/logs/asap7/lorca_dfa/base/4_1_cts.log
	$(MAKE) --no-print-directory stage-timing STAGE=cts ODB=$(FLOW_RESULTS)/4_cts.odb PARASITICS=placement
	$(MAKE) --no-print-directory stage-clocks STAGE=cts PARASITICS=placement
	$(MAKE) --no-print-directory check-floorplan STAGE=cts
	flow/stamp.sh -w $(STAMPS)/cts $(CTS_INPUTS)

# ROUTING: global route with repairs and antenna repair, detailed route and fill.
# Detailed routing starts only from a global route without overflow (the
# router stops on one) and with timing nearly met.
ROUTE_SETUP_FLOOR ?= -30
ROUTE_HOLD_FLOOR ?= -10

route: cts
	@flow/stamp.sh $(STAMPS)/route $(ROUTE_INPUTS) && echo "route: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-route

do-route:
	rm -rf $(BUILD)/route $(STAMPS)/eco $(STAMPS)/final
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	cp $(BUILD)/cts/lorca_dfa.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(BUILD)/cts/lorca_dfa.sdc $(FLOW_RESULTS)/4_cts.sdc
	$(FLOW_MAKE) do-5_1_grt
	mkdir -p $(BUILD)/route/global
	@# The router goes on past an overflow against its reserve; the last report of the step must show none.
	@grep "GRT-9010\|GRT-0752\|GRT-0096" $(FLOW_WORK)/logs/asap7/lorca_dfa/base/5_1_grt.log || true
	@awk '/^global_route / { over = 0 } /GRT-9010/ { over = 1 } END { exit over }' \
	  $(FLOW_WORK)/logs/asap7/lorca_dfa/base/5_1_grt.log || { echo "route: global route overflows"; exit 1; }
	$(MAKE) --no-print-directory stage-timing STAGE=route/global ODB=$(FLOW_RESULTS)/5_1_grt.odb PARASITICS=global_routing \
	  TIMING_MODES=flow
	@awk -v setup=$(ROUTE_SETUP_FLOOR) -v hold=$(ROUTE_HOLD_FLOOR) \
	  '/^mode/ { if ($$7 < setup || $$14 < hold) bad = 1 } END { exit bad }' $(BUILD)/route/global/timing_flow.txt || \
	  { echo "route: timing at global route is too far off for detailed routing"; exit 1; }
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(BUILD)/route/lorca_dfa.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(BUILD)/route/lorca_dfa.sdc
	ODB_FILE=$(FLOW_RESULTS)/5_route.odb DEF_FILE=$(BUILD)/route/lorca_dfa.def $(LAYOUT_TCL) flow/write_def.tcl
	@echo "route: $$(cat $(FLOW_WORK)/reports/asap7/lorca_dfa/base/5_route_drc.rpt 2>/dev/null | grep -c "violation type") router violations"
	$(MAKE) --no-print-directory stage-timing STAGE=route ODB=$(FLOW_RESULTS)/5_route.odb PARASITICS=extract
	$(MAKE) --no-print-directory stage-clocks STAGE=route PARASITICS=extract
	$(MAKE) --no-print-directory check-floorplan STAGE=route
	flow/stamp.sh -w $(STAMPS)/route $(ROUTE_INPUTS)

# ECO: setup and hold repaired again on extracted wires, the touched nets
# routed again, and the rows filled
eco: route
	@flow/stamp.sh $(STAMPS)/eco $(ECO_INPUTS) && echo "eco: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-eco

do-eco:
	rm -rf $(BUILD)/eco $(STAMPS)/final
	mkdir -p $(BUILD)/eco
	ECO_INPUT=$(BUILD)/route/lorca_dfa.odb ECO_OUTPUT=$(BUILD)/eco/lorca_dfa.odb ECO_DIR=$(BUILD)/eco \
	  ECO_DONT_USE="$(call FLOW_SETTING,DONT_USE_CELLS)" ECO_FILL_CELLS="$(call FLOW_SETTING,FILL_CELLS)" \
	  ECO_HOLD_MARGIN=$(call FLOW_SETTING,HOLD_SLACK_MARGIN) ECO_SETUP_MARGIN=$(call FLOW_SETTING,SETUP_SLACK_MARGIN) ECO_HOLD_CELLS="$(call FLOW_SETTING,HOLD_CELLS)" ECO_HOLD_REPAIR=$(ECO_HOLD_REPAIR) $(OWN_SESSION) \
	  $(LAYOUT_TCL) flow/eco.tcl \
	  > $(BUILD)/eco/eco.log 2>&1 || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	grep "^ECO:" $(BUILD)/eco/eco.log
	cp $(BUILD)/route/lorca_dfa.sdc $(BUILD)/eco/lorca_dfa.sdc
	ODB_FILE=$(BUILD)/eco/lorca_dfa.odb DEF_FILE=$(BUILD)/eco/lorca_dfa.def $(LAYOUT_TCL) flow/write_def.tcl
	@echo "eco: $$(cat $(BUILD)/eco/eco_drc.rpt 2>/dev/null | grep -c 'violation type') router violations"
	$(MAKE) --no-print-directory stage-timing STAGE=eco ODB=$(BUILD)/eco/lorca_dfa.odb PARASITICS=extract
	$(MAKE) --no-print-directory stage-clocks STAGE=eco PARASITICS=extract
	$(MAKE) --no-print-directory check-floorplan STAGE=eco
	flow/stamp.sh -w $(STAMPS)/eco $(ECO_INPUTS)

# METAL-ONLY CHANGE
# A later change can be made in the spare cells of a released layout, on
# signal wiring alone, as eco/README.rst describes. BASE_COMMIT names the
# released base, whose tree is unpacked into the build folder and builds its
# layout there from nothing; left empty, the base is this checkout's own
# final layout. ECO_PATCH, ECO_TAPS and ECO_MAPPING name the change's files.
BASE_COMMIT ?=
BASE_TREE := $(if $(BASE_COMMIT),build/base/tree,.)
BASE_BUILD := $(BASE_TREE)/$(BUILD)

.PHONY: base-tree base base-place metal-eco do-metal-eco eco-mapping eco-netlist eco-inputs

base-tree:
	@if [ -z "$(BASE_COMMIT)" ]; then echo "base: this checkout"; \
	elif [ "$$(cat $(BASE_TREE)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  git cat-file -e "$(BASE_COMMIT)^{commit}" 2>/dev/null || { echo "base: commit $(BASE_COMMIT) is not in this clone"; exit 1; }; \
	  rm -rf $(BASE_TREE) $(BASE_TREE).unpack && mkdir -p $(BASE_TREE).unpack && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE).unpack && echo $(BASE_COMMIT) > $(BASE_TREE).unpack/.commit && \
	  mv $(BASE_TREE).unpack $(BASE_TREE) && echo "base: tree of $(BASE_COMMIT) unpacked in $(BASE_TREE)"; \
	else echo "base: tree of $(BASE_COMMIT) in place"; fi

base: base-tree
	$(MAKE) --no-print-directory -C $(BASE_TREE) LEVEL=$(LEVEL) final

base-place: base-tree
	$(MAKE) --no-print-directory -C $(BASE_TREE) LEVEL=$(LEVEL) place

# The patch in ECO_PATCH mapped onto free spares of the base's final
# database by the committed mapping, and only the nets whose pins changed
# routed again
ECO_PATCH ?=
ECO_TAPS ?=
ECO_MAPPING ?= $(if $(ECO_PATCH),eco/mapping_$(LEVEL).txt)
ECO_DIR := $(BUILD)/metal_eco
ECO_SESSION = ECO_PATCH=$(ECO_PATCH) ECO_TAPS=$(ECO_TAPS) $(OWN_SESSION) $(LAYOUT_TCL)
METAL_ECO_INPUTS = $(BASE_BUILD)/final/lorca_dfa.odb $(ECO_PATCH) $(ECO_TAPS) $(ECO_MAPPING) flow/metal_eco.tcl flow/routed_session.tcl flow/views.tcl \
  flow/rc.tcl constraints/flow.sdc

eco-inputs:
	@test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" -a -f "$(ECO_TAPS)" || \
	  { echo "metal-eco: give the change as ECO_PATCH and ECO_TAPS (eco/README.rst)"; exit 1; }

metal-eco: eco-inputs base
	@flow/stamp.sh $(STAMPS)/metal_eco $(METAL_ECO_INPUTS) && echo "metal-eco: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-metal-eco

do-metal-eco:
	@test -f $(ECO_MAPPING) || { echo "metal-eco: no $(ECO_MAPPING), which make eco-mapping writes"; exit 1; }
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR) $(STAMPS)
	ECO_BASE=$(BASE_BUILD)/final/lorca_dfa.odb ECO_OUTPUT=$(ECO_DIR)/lorca_dfa.odb ECO_DIR=$(ECO_DIR) ECO_MAPPING=$(ECO_MAPPING) \
	  ECO_ROUTE=1 $(ECO_SESSION) flow/metal_eco.tcl > $(ECO_DIR)/eco.log 2>&1 || \
	  { grep "^ECO\|rror" $(ECO_DIR)/eco.log | tail -20; exit 1; }
	@grep "^ECO:" $(ECO_DIR)/eco.log
	@violations=$$(grep -c "violation type" $(ECO_DIR)/eco_drc.rpt); echo "metal-eco: $$violations router violations"; \
	  test "$$violations" = 0
	flow/stamp.sh -w $(STAMPS)/metal_eco $(METAL_ECO_INPUTS)

# The nearest free spares for each patch cell, chosen on the base's final
# database, written as the committed mapping
eco-mapping: eco-inputs base
	rm -rf $(ECO_DIR)/mapping
	mkdir -p $(ECO_DIR)/mapping
	ECO_BASE=$(BASE_BUILD)/final/lorca_dfa.odb ECO_OUTPUT=$(ECO_DIR)/mapping/lorca_dfa.odb ECO_DIR=$(ECO_DIR)/mapping \
	  ECO_ROUTE=0 $(ECO_SESSION) flow/metal_eco.tcl > $(ECO_DIR)/mapping/eco.log 2>&1 || \
	  { grep "^ECO\|rror" $(ECO_DIR)/mapping/eco.log | tail -20; exit 1; }
	{ echo "# Generated by make eco-mapping from the base's final database: patch cell, spare"; \
	  grep -v "^#" $(ECO_DIR)/mapping/mapping.txt; } > $(ECO_MAPPING)
	@cat $(ECO_MAPPING)

# The same patch on the placed base, without routing, for a quick netlist,
# written with the placed base's own netlist, both without the tap cells,
# which have no model
eco-netlist: eco-inputs base-place
	rm -rf $(ECO_DIR)/place
	mkdir -p $(ECO_DIR)/place
	ECO_BASE=$(BASE_BUILD)/place/lorca_dfa.odb ECO_OUTPUT=$(ECO_DIR)/place/lorca_dfa.odb ECO_DIR=$(ECO_DIR)/place \
	  ECO_MAPPING=$(ECO_MAPPING) ECO_ROUTE=0 $(ECO_SESSION) flow/metal_eco.tcl > $(ECO_DIR)/place/eco.log 2>&1 || \
	  { grep "^ECO\|rror" $(ECO_DIR)/place/eco.log | tail -20; exit 1; }
	@grep "^ECO:" $(ECO_DIR)/place/eco.log
	@for design in lorca_dfa base; do \
	  odb=$$([ $$design = base ] && echo $(BASE_BUILD)/place/lorca_dfa.odb || echo $(ECO_DIR)/place/lorca_dfa.odb); \
	  ODB_FILE=$$odb NETLIST_FILE=$(ECO_DIR)/place/$$design.v NETLIST_REMOVE_CELLS=TAPCELL_ASAP7_75t_R \
	    $(LAYOUT_TCL) flow/write_netlist.tcl > $(ECO_DIR)/place/write_$$design.log 2>&1 || \
	    { tail $(ECO_DIR)/place/write_$$design.log; exit 1; }; \
	done

# FINISH: fill, the final database, its DEF, netlist and GDS merged with the
# kit's cells
final: eco
	@flow/stamp.sh $(STAMPS)/final $(FINAL_INPUTS) && echo "final: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-final

do-final:
	rm -rf $(BUILD)/final
	rm -f $(FLOW_RESULTS)/6_*
	cp $(BUILD)/eco/lorca_dfa.odb $(FLOW_RESULTS)/5_route.odb
	cp $(BUILD)/eco/lorca_dfa.sdc $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(BUILD)/final
	for kind in odb def gds v sdc; do cp $(FLOW_RESULTS)/6_final.$$kind $(BUILD)/final/lorca_dfa.$$kind; done
	grep -E "PSM-|Worstcase voltage|Average IR|Worstcase IR|Percentage drop" $(FLOW_WORK)/logs/asap7/lorca_dfa/base/6_report.log || true
	$(MAKE) --no-print-directory check-floorplan STAGE=final
	DEF_FILE=$(BUILD)/final/lorca_dfa.def PICTURE_FILE=$(BUILD)/final/lorca_dfa.png PICTURE_LAYERS=M5,M6,M7 \
	  PICTURE_NETS=1 PICTURE_WIDTH=900 $(PICTURE) > $(BUILD)/final/picture.log 2>&1
	$(PYTHON_EXE) scripts/picture_units.py $(BUILD)/final/lorca_dfa.def $(BUILD)/final/lorca_dfa_units.png \
	  > $(BUILD)/final/picture_units.log 2>&1 || { tail $(BUILD)/final/picture_units.log; exit 1; }
	MIX_DEF=$(BUILD)/final/lorca_dfa.def MIX_SLVT_LIMIT=$(SLVT_LIMIT_PCT) openroad -exit -no_splash -no_init scripts/cell_mix.tcl \
	  > $(BUILD)/final/cell_mix.txt 2>&1 || true
	@grep "^CELL\|^FIGURE" $(BUILD)/final/cell_mix.txt
	@grep -q "^CELL MIX PASS" $(BUILD)/final/cell_mix.txt
	flow/stamp.sh -w $(STAMPS)/final $(FINAL_INPUTS)

# HAND-OFF VIEWS of the final layout for the parent: GDS, abstract, netlist
# and constraints by mode, and a timing model and parasitics for each corner
HANDOFF := $(LEVEL_DIR)/handoff
HANDOFF_WORK := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS := 4
ABSTRACT_PINS := runs/release-1.1-abstract-pins$(if $(filter lorca_dfa4%,$(LEVEL)),-four-lanes).lef
HANDOFF_SESSION = ODB_FILE=$(BUILD)/final/lorca_dfa.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_PORTS=$(HANDOFF_WORK)/ports.txt \
  HANDOFF_THREADS=$(HANDOFF_THREADS) $(OWN_SESSION) $(LAYOUT_TCL)
# The parent trial compares the model with the sign-off of the same layout.
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)/full
HANDOFF_INPUTS = $(BUILD)/final/lorca_dfa.odb $(BUILD)/final/lorca_dfa.def $(BUILD)/final/lorca_dfa.gds \
  $(SCAN_CHAINS) $(HANDOFF_SIGNOFF)/report.json $(ABSTRACT_PINS) scripts/spare_report.tcl flow/spare_mix.tcl \
  scripts/floorplan_record.tcl scripts/scan_description.tcl flow/kit_views.tcl flow/handoff_views.tcl flow/handoff_check.tcl \
  flow/handoff_sdc.tcl flow/handoff_model.tcl flow/handoff_parent.tcl flow/handoff_parent_timing.tcl flow/views.tcl \
  flow/rc.tcl $(SDC_FILES)

handoff: final
	@flow/stamp.sh $(STAMPS)/handoff $(HANDOFF_INPUTS) && echo "handoff: inputs unchanged" || \
	  $(MAKE) --no-print-directory do-handoff

do-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK) $(STAMPS)/handoff
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(BUILD)/final/lorca_dfa.gds $(HANDOFF)/lorca_dfa.gds
	@for mode in func bist shift; do \
	  HANDOFF_MODE=$$mode $(HANDOFF_SESSION) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || \
	    { tail $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	  grep "^HANDOFF:" $(HANDOFF_WORK)/sdc_$$mode.log; \
	done
	$(HANDOFF_SESSION) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail $(HANDOFF_WORK)/views.log; exit 1; }
	@grep "^HANDOFF:" $(HANDOFF_WORK)/views.log
	HANDOFF_LEF=$(HANDOFF)/lorca_dfa.lef $(HANDOFF_SESSION) flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/check.log; exit 1; }
	@grep "^LEF CHECK" $(HANDOFF_WORK)/check.log
	@# The outline and pins stay as in release 1.1: the abstract's lines from
	@# MACRO up to OBS equal that release's.
	awk '/^MACRO/ {keep = 1} /^  OBS/ {keep = 0} keep' $(HANDOFF)/lorca_dfa.lef > $(HANDOFF_WORK)/abstract_pins.lef
	grep -v "^#" $(ABSTRACT_PINS) | diff - $(HANDOFF_WORK)/abstract_pins.lef > $(HANDOFF_WORK)/abstract_pins.diff || \
	  { head -20 $(HANDOFF_WORK)/abstract_pins.diff; echo "handoff: the abstract's outline or pins differ from $(ABSTRACT_PINS)"; exit 1; }
	@echo "handoff: outline and $$(grep -c '^  PIN' $(HANDOFF_WORK)/abstract_pins.lef) pins of the abstract equal $(ABSTRACT_PINS)"
	@# The parent drives and loads the ports itself, so the models are written
	@# from the mode's SDC without the block's assumed driving cells and loads.
	@# The functional model holds scan_en and scan_mode constant, so the shift
	@# mode has a model of its own for the parent's scan timing.
	@for mode in func shift; do \
	  $(call SDC_COPY,$$mode) | sed '/^set_driving_cell \|^set_load /d' > $(HANDOFF_WORK)/model_$$mode.sdc; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $$mode model and parasitics at the $$corner corner"; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_WORK)/model_$$mode.sdc $(HANDOFF_SESSION) \
	      flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$${mode}_$$corner.log 2>&1 || \
	      { tail $(HANDOFF_WORK)/model_$${mode}_$$corner.log; exit 1; }; \
	    grep "^HANDOFF:\|WARNING" $(HANDOFF_WORK)/model_$${mode}_$$corner.log; \
	  done; \
	done
	RECORD_DEF=$(BUILD)/final/lorca_dfa.def openroad -exit -no_splash -no_init scripts/floorplan_record.tcl \
	  > $(HANDOFF_WORK)/floorplan.log 2>&1 || { tail $(HANDOFF_WORK)/floorplan.log; exit 1; }
	grep "^OUTLINE\|^MACRO\|^BIST \|^PINS\|^SUPPLY" $(HANDOFF_WORK)/floorplan.log > $(HANDOFF)/lorca_dfa_floorplan.txt
	grep "^BIST_FAIL" $(HANDOFF_WORK)/floorplan.log > $(HANDOFF)/lorca_dfa_bist.txt
	SPARE_DEF=$(BUILD)/final/lorca_dfa.def SPARE_USED=$(SPARE_USED) SPARE_LIST=$(HANDOFF)/lorca_dfa_spares.txt openroad -exit \
	  -no_splash -no_init scripts/spare_report.tcl > $(HANDOFF_WORK)/spares.log 2>&1 || true
	@grep -q "^SPARE CHECK PASS" $(HANDOFF_WORK)/spares.log || { grep "FAIL" $(HANDOFF_WORK)/spares.log; exit 1; }
	SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DESCRIPTION=$(HANDOFF)/lorca_dfa_scan.txt $(HANDOFF_SESSION) \
	  scripts/scan_description.tcl > $(HANDOFF_WORK)/scan.log 2>&1 || { grep "FAIL" $(HANDOFF_WORK)/scan.log || tail $(HANDOFF_WORK)/scan.log; exit 1; }
	@grep "^SCAN DESCRIPTION" $(HANDOFF_WORK)/scan.log
	@# The parent trial: two blocks routed from their abstract in a parent of
	@# their own, then timed through the model of each mode at SS and FF.
	mkdir -p $(HANDOFF_WORK)/parent
	HANDOFF_PARENT=$(HANDOFF_WORK)/parent $(HANDOFF_SESSION) flow/handoff_parent.tcl > $(HANDOFF_WORK)/parent.log 2>&1 || \
	  { grep "^PARENT" $(HANDOFF_WORK)/parent.log | grep -v "routed$$" || tail $(HANDOFF_WORK)/parent.log; exit 1; }
	@grep "^PARENT" $(HANDOFF_WORK)/parent.log | grep -v "routed$$"
	@for mode in func shift; do for corner in slow fast; do \
	  log=$(HANDOFF_WORK)/parent_timing_$${mode}_$$corner.log; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_PARENT=$(HANDOFF_WORK)/parent HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
	    HANDOFF_DEF=$(BUILD)/final/lorca_dfa.def $(HANDOFF_SESSION) flow/handoff_parent_timing.tcl > $$log 2>&1; status=$$?; \
	  grep "^PARENT\|^  " $$log || tail $$log; \
	  test $$status = 0 || exit 1; \
	done; done
	@# The kit's extraction rules hold one RC model, so the wires are the same
	@# at every corner and one SPEF is handed over.
	cp $(HANDOFF_WORK)/lorca_dfa_slow.spef $(HANDOFF)/lorca_dfa.spef
	cd $(HANDOFF) && sha256sum lorca_dfa* > manifest.txt
	@cat $(HANDOFF)/manifest.txt
	flow/stamp.sh -w $(STAMPS)/handoff $(HANDOFF_INPUTS)

# The abstract's check fails on a copy without the apb_psel pin and with VSS
# moved to M8. The scan description fails on a stitching list with flops 500
# and 501 of chain 5 swapped, the BIST order on a DEF where the class and node
# collars' fail flops trade names, the comparison with release 1.1's pins and
# the parent trial on an abstract whose apb_psel pin lies 10 um inside the
# block, and the parent trial on a slow model without the arcs of
# s_axis_tkeep[7] and on a fast model that is a copy of the slow one.
FAULT_PARENT = HANDOFF_DIR=$(BUILD)/fault/views HANDOFF_THREADS=$(HANDOFF_THREADS) $(OWN_SESSION) $(LAYOUT_TCL)
handoff-fault: handoff
	mkdir -p $(BUILD)/fault
	awk '/^  PIN apb_psel$$/ {skip = 1} !skip {print} /^  END apb_psel$$/ {skip = 0}' $(HANDOFF)/lorca_dfa.lef | \
	  awk '/^  PIN VSS$$/ {vss = 1} /^  END VSS$$/ {vss = 0} vss {sub(/LAYER M9/, "LAYER M8")} {print}' \
	  > $(BUILD)/fault/lorca_dfa.lef
	! HANDOFF_LEF=$(BUILD)/fault/lorca_dfa.lef $(HANDOFF_SESSION) flow/handoff_check.tcl > $(BUILD)/fault/handoff_check.log 2>&1
	@grep "FAIL" $(BUILD)/fault/handoff_check.log
	@grep -q "^  FAIL  port apb_psel has no pin" $(BUILD)/fault/handoff_check.log
	@grep -q "^  FAIL  supply pin VSS is on M8" $(BUILD)/fault/handoff_check.log
	@echo "handoff-fault: the broken abstract fails the check, as it must"
	awk '/^chain 5 / {chain = 1; count = 0; print; next} /^chain / {chain = 0} chain && /^  / && ++count == 500 {held = $$0; next} \
	  {print} chain && count == 501 && held != "" {print held; held = ""}' $(SCAN_CHAINS) > $(BUILD)/fault/scan_chains.txt
	! SCAN_CHAINS=$(BUILD)/fault/scan_chains.txt SCAN_DESCRIPTION=$(BUILD)/fault/lorca_dfa_scan.txt $(HANDOFF_SESSION) \
	  scripts/scan_description.tcl > $(BUILD)/fault/scan.log 2>&1
	@grep "FAIL" $(BUILD)/fault/scan.log
	@grep -q "^  FAIL  chain 5: flop 499 is " $(BUILD)/fault/scan.log
	sed 's/u_class\.u_collar\.bist_fail/SWAPPED/g; s/u_node\.u_collar\.bist_fail/u_class.u_collar.bist_fail/g; s/SWAPPED/u_node.u_collar.bist_fail/g' \
	  $(BUILD)/final/lorca_dfa.def > $(BUILD)/fault/lorca_dfa.def
	! RECORD_DEF=$(BUILD)/fault/lorca_dfa.def openroad -exit -no_splash -no_init scripts/floorplan_record.tcl \
	  > $(BUILD)/fault/floorplan.log 2>&1
	@grep "^ERROR" $(BUILD)/fault/floorplan.log
	@grep -q "^ERROR BIST_FAIL bit 0 comes from the collar of gen_lane\[0\].u_lane.u_node" $(BUILD)/fault/floorplan.log
	rm -rf $(BUILD)/fault/views $(BUILD)/fault/parent $(BUILD)/fault/parent_timing
	mkdir -p $(BUILD)/fault/views $(BUILD)/fault/parent $(BUILD)/fault/parent_timing
	cp $(HANDOFF)/lorca_dfa.v $(BUILD)/fault/views/
	awk '/^  PIN apb_psel$$/ {pin = 1} pin && /^ +RECT/ {$$3 -= 10; $$5 -= 10; pin = 0} {print}' $(HANDOFF)/lorca_dfa.lef \
	  > $(BUILD)/fault/views/lorca_dfa.lef
	grep -v "^#" $(ABSTRACT_PINS) > $(BUILD)/fault/abstract_pins_reference.lef
	awk '/^MACRO/ {keep = 1} /^  OBS/ {keep = 0} keep' $(BUILD)/fault/views/lorca_dfa.lef > $(BUILD)/fault/abstract_pins.lef
	! diff $(BUILD)/fault/abstract_pins_reference.lef $(BUILD)/fault/abstract_pins.lef
	@echo "handoff-fault: the abstract with apb_psel moved differs from release 1.1's pins, as it must"
	! HANDOFF_PARENT=$(BUILD)/fault/parent $(FAULT_PARENT) flow/handoff_parent.tcl > $(BUILD)/fault/parent.log 2>&1
	@grep "UNREACHED\|FAIL" $(BUILD)/fault/parent.log
	@grep -q "^PARENT PIN u_dfa0/apb_psel (north): UNREACHED" $(BUILD)/fault/parent.log
	awk '/^    pin\("s_axis_tkeep\[7\]"\)/ {pin = 1} pin && /^      timing\(\) \{/ {skip = 1} !skip {print} \
	  skip && /^      \}$$/ {skip = 0} pin && /^    \}$$/ {pin = 0}' $(HANDOFF)/lorca_dfa_slow.lib > $(BUILD)/fault/views/lorca_dfa_slow.lib
	cp $(HANDOFF)/lorca_dfa_slow.lib $(BUILD)/fault/views/lorca_dfa_fast.lib
	cp $(HANDOFF_WORK)/parent/engine_row.odb $(BUILD)/fault/parent_timing/
	@for corner in slow fast; do \
	  ! HANDOFF_MODE=func HANDOFF_CORNER=$$corner HANDOFF_PARENT=$(BUILD)/fault/parent_timing HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
	    HANDOFF_DEF=$(BUILD)/final/lorca_dfa.def $(FAULT_PARENT) flow/handoff_parent_timing.tcl \
	    > $(BUILD)/fault/parent_timing_$$corner.log 2>&1 || exit 1; \
	  grep "MISSING\|FAIL" $(BUILD)/fault/parent_timing_$$corner.log; \
	done
	@grep -q "^PARENT ARC MISSING: u_dfa0/s_axis_tkeep\[7\] has no max path" $(BUILD)/fault/parent_timing_slow.log
	@grep -q "^PARENT TIMING FAIL: 0 arcs missing, [12] fast clock-to-output" $(BUILD)/fault/parent_timing_fast.log
	@echo "handoff-fault: the broken chain list, BIST netlist, abstract and models fail their checks, as they must"

# STAGE REPORTS: setup and hold of each mode at both corners, and the clock
# arrivals at registers, port registers and macros at each corner
TIMING_MODES ?= $(MODES)
stage-timing:
	@mkdir -p $(BUILD)/$(STAGE)
	@for mode in $(TIMING_MODES); do \
	  ODB_FILE=$(ODB) REPORT_DIR=$(BUILD)/$(STAGE) TIMING_MODE=$$mode TIMING_TREE=1 TIMING_PARASITICS=$(PARASITICS) \
	    $(OWN_SESSION) $(LAYOUT_TCL) flow/report_timing.tcl > $(BUILD)/$(STAGE)/timing_$$mode.log 2>&1 || \
	    { tail $(BUILD)/$(STAGE)/timing_$$mode.log; exit 1; }; \
	  grep "^TIMING: mode" $(BUILD)/$(STAGE)/timing_$$mode.log; \
	done

stage-clocks:
	@for mode in func shift; do for corner in slow fast; do \
	  CLOCK_DEF=$(BUILD)/$(STAGE)/lorca_dfa.def CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(PARASITICS) \
	    openroad -exit -no_splash -no_init -threads 8 scripts/clock_report.tcl \
	    > $(BUILD)/$(STAGE)/clocks_$${mode}_$$corner.txt 2>&1 || true; \
	  grep "^CLOCK" $(BUILD)/$(STAGE)/clocks_$${mode}_$$corner.txt | grep -v " macro " || \
	    { tail $(BUILD)/$(STAGE)/clocks_$${mode}_$$corner.txt; exit 1; }; \
	done; done

# OWN CHECKS of a stage's DEF against the floorplan and scan targets
check-floorplan:
	CHECK_DEF=$(BUILD)/$(STAGE)/lorca_dfa.def CHECK_CONFIG="$(FLOW_SETTINGS)" CHECK_STAGE=$(STAGE) \
	  CHECK_CHAINS=$(if $(filter floorplan,$(STAGE)),0,1) openroad -exit -no_splash -no_init -threads 8 \
	  scripts/check_floorplan.tcl > $(BUILD)/$(STAGE)/check_floorplan.txt 2>&1 || true
	@grep -v "^\[INFO\|^read\|^OpenROAD\|^Features\|^This program\|^Components" $(BUILD)/$(STAGE)/check_floorplan.txt
	@grep -q "^FLOORPLAN CHECK PASS" $(BUILD)/$(STAGE)/check_floorplan.txt

# CHECK_FAULT NAME: the floorplan check on $(BUILD)/fault/lorca_dfa_NAME.def,
# which must fail, its report in $(BUILD)/fault/check_floorplan_NAME.txt
define CHECK_FAULT
	CHECK_DEF=$(BUILD)/fault/lorca_dfa_$(1).def CHECK_CONFIG="$(FLOW_SETTINGS)" CHECK_STAGE=place CHECK_CHAINS=1 \
	  openroad -exit -no_splash -no_init -threads 8 scripts/check_floorplan.tcl > $(BUILD)/fault/check_floorplan_$(1).txt 2>&1 || true
	@grep "FAIL" $(BUILD)/fault/check_floorplan_$(1).txt
	@grep -q "^FLOORPLAN CHECK FAIL" $(BUILD)/fault/check_floorplan_$(1).txt
endef

# The same check on a copy of the placed DEF with every leaf-high macro
# mirrored, which must fail, so the check is seen to catch a flipped macro,
# on a copy with lane 0's class macro moved 4.32 um west, off its VSS strap,
# and on a copy with one M9 strap and one M9 pin box cut short.
check-floorplan-fault: place
	mkdir -p $(BUILD)/fault
	sed 's/\(u_lane\.u_leaf_hi\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' \
	  $(BUILD)/place/lorca_dfa.def > $(BUILD)/fault/lorca_dfa_flip.def
	@! cmp -s $(BUILD)/place/lorca_dfa.def $(BUILD)/fault/lorca_dfa_flip.def || { echo "check-floorplan-fault: no macro flipped"; exit 1; }
	$(call CHECK_FAULT,flip)
	@grep -q "^  FAIL  .*u_leaf_hi.u_macro is MY" $(BUILD)/fault/check_floorplan_flip.txt
	@echo "check-floorplan-fault: the flipped macro fails the check, as it must"
	awk '/gen_lane\\\[0\\\]\.u_lane\.u_class\.u_macro fakeram7_256x32 \+ FIXED/ { $$7 -= 4320 } { print }' \
	  $(BUILD)/place/lorca_dfa.def > $(BUILD)/fault/lorca_dfa_class.def
	@! cmp -s $(BUILD)/place/lorca_dfa.def $(BUILD)/fault/lorca_dfa_class.def || { echo "check-floorplan-fault: no macro moved"; exit 1; }
	$(call CHECK_FAULT,class)
	@grep -q "^  FAIL  every macro crossed by an M9 strap of VDD and of VSS .*u_class.u_macro (VDD)" $(BUILD)/fault/check_floorplan_class.txt
	@echo "check-floorplan-fault: the class macro moved off its VSS strap fails the check, as it must"
	sed -e '0,/\(NEW M9 [0-9]* + SHAPE STRIPE ( [0-9]* [0-9]* ) ( [0-9]*\) [0-9]* )/s//\1 60000 )/' \
	  -e '0,/\(+ LAYER M9 ( -*[0-9]* -*[0-9]* ) ( -*[0-9]*\) [0-9]* )/s//\1 0 )/' \
	  $(BUILD)/place/lorca_dfa.def > $(BUILD)/fault/lorca_dfa_strap.def
	$(call CHECK_FAULT,strap)
	@grep -q "^  FAIL  every M9 supply shape spans the core's height .* 1 short" $(BUILD)/fault/check_floorplan_strap.txt
	@grep -q "^  FAIL  every M9 supply pin box spans the core's height (.* 1 short)" $(BUILD)/fault/check_floorplan_strap.txt
	@echo "check-floorplan-fault: an M9 strap and a pin box cut short fail the check, as they must"
	@# One stack's M2 to M3 cut removed; judged as a routed layout, since the
	@# stack check starts at global routing, where the flow completes them.
	sed '0,/^ *NEW M2 0 + SHAPE STRIPE ( [0-9]* [0-9]* ) VIA23/{//d}' \
	  $(BUILD)/place/lorca_dfa.def > $(BUILD)/fault/lorca_dfa_stack.def
	@! cmp -s $(BUILD)/place/lorca_dfa.def $(BUILD)/fault/lorca_dfa_stack.def || { echo "check-floorplan-fault: no stack cut"; exit 1; }
	CHECK_DEF=$(BUILD)/fault/lorca_dfa_stack.def CHECK_CONFIG="$(FLOW_SETTINGS)" CHECK_STAGE=route CHECK_CHAINS=1 \
	  openroad -exit -no_splash -no_init -threads 8 scripts/check_floorplan.tcl > $(BUILD)/fault/check_floorplan_stack.txt 2>&1 || true
	@grep "FAIL" $(BUILD)/fault/check_floorplan_stack.txt
	@grep -q "^  FAIL  every rail under an M9 strap of its net has a stack to it (.* 1 without)" $(BUILD)/fault/check_floorplan_stack.txt
	@echo "check-floorplan-fault: a rail whose stack to its strap lacks the M2 to M3 cut fails the check, as it must"

# The chain start check on a copy of this level's placed DEF whose chain 0
# starts on a flop moved onto the APB clock; the check must fail on it.
scan-start-fault: place
	mkdir -p $(BUILD)/fault
	python3 scripts/def_fault.py chain-start-clock $(BUILD)/place/lorca_dfa.def $(BUILD)/place/scan_chains.txt 0 \
	  u_pclk_mux.u_cell Y $(BUILD)/fault/lorca_dfa_start.def
	CHECK_DEF=$(BUILD)/fault/lorca_dfa_start.def CHECK_CONFIG="$(FLOW_SETTINGS)" CHECK_STAGE=place CHECK_CHAINS=1 \
	  openroad -exit -no_splash -no_init -threads 8 scripts/check_floorplan.tcl > $(BUILD)/fault/check_floorplan_start.txt 2>&1 || true
	@grep "FAIL" $(BUILD)/fault/check_floorplan_start.txt
	@grep -q -E "^  FAIL  every chain starts on a clk register \(12 starts, on APB registers: [^)]" $(BUILD)/fault/check_floorplan_start.txt
	@echo "scan-start-fault: the layout whose chain starts on an APB register fails the check, as it must"

# GATE-LEVEL SIMULATION of the final netlist, from unknown registers: a shift
# through every scan chain at the shift period, and the control outputs after
# both resets. The fault targets plant one fault in a copy of the netlist, and
# the check must fail on it.
DFT_DIR := $(LEVEL_DIR)/dft
GATE_NETLIST ?= $(BUILD)/final/lorca_dfa.v
GATE_RUN ?= $(DFT_DIR)/final
SCAN_CHAINS := $(BUILD)/cts/scan_chains.txt
GATE_CELLS := $(DFT_DIR)/cells/cells.f
SRAM_MODELS := tb/sram_fault_pkg.sv model/fakeram7_256x32.sv model/fakeram_256x64.sv model/fakeram_256x128.sv

.PHONY: scan-sim xcheck bist-sim scan-sim-fault xcheck-fault bist-sim-fault gate-inputs status-sim status-sim-fault

$(GATE_CELLS): scripts/gate_models.sh
	scripts/gate_models.sh $(DFT_DIR)/cells

gate-inputs: $(GATE_CELLS)
	@for file in $(GATE_NETLIST) $(GATE_FILES); do \
	  test -f $$file || { echo "gate-inputs: $$file is missing, so the final layout must be built first"; exit 1; }; done

# GATE_TEST RUN,TESTBENCH,TOP,PREFIX,PLUSARGS: one testbench on the netlist,
# whose report lines begin with PREFIX, one of them with the pass
define GATE_TEST
	rm -rf $(GATE_RUN)/$(1)
	mkdir -p $(GATE_RUN)/$(1)
	cat $(GATE_CELLS) > $(GATE_RUN)/$(1)/files.f
	printf '%s\n' $(SRAM_MODELS) $(GATE_NETLIST) $(2) >> $(GATE_RUN)/$(1)/files.f
	@$(GATE_SIMULATE) $(GATE_RUN)/$(1)/files.f $(3) $(GATE_RUN)/$(1)/sim.log -D LORCA_LANES=$(LANES) $(5); status=$$?; \
	  grep "^$(4)\|^ERROR" $(GATE_RUN)/$(1)/sim.log; \
	  test $$status = 0 && grep -q -E "^$(4)( .*)? PASS(: |$$)" $(GATE_RUN)/$(1)/sim.log
endef

scan-sim: GATE_FILES = $(SCAN_CHAINS)
scan-sim: gate-inputs
	$(call GATE_TEST,scan,tests/scan_shift_tb.sv,scan_shift_tb,SCAN,+chains=$(SCAN_CHAINS))

xcheck: gate-inputs
	$(call GATE_TEST,xcheck,tests/xcheck_tb.sv,xcheck_tb,XCHECK,)

# The testbench's BIST run on the netlist: the march on every macro, then a
# stuck bit planted in each macro in turn, which BIST_FAIL must name.
BENCH_PACKAGES := model/dfa_model_pkg.sv tests/cases/tcam_example_pkg.sv tb/lorca_tb_pkg.sv
bist-sim: gate-inputs
	$(call GATE_TEST,bist,$(BENCH_PACKAGES) tb/lorca_dfa_tb.sv,lorca_dfa_tb,BENCH,-I tb +test=bist +pclk_ns=4.1 +period_ns=$(CLK_PERIOD_NS))

# The testbench's register map test on the netlist: ID, and STATUS.RULE_REJECTED
# in every rejection case. A copy whose RULE_REJECTED register never loads
# must fail it.
status-sim: gate-inputs
	$(call GATE_TEST,status,$(BENCH_PACKAGES) tb/lorca_dfa_tb.sv,lorca_dfa_tb,BENCH,-I tb +test=rule_status +pclk_ns=4.1 +period_ns=$(CLK_PERIOD_NS))

status-sim-fault: gate-inputs
	rm -rf $(DFT_DIR)/fault/status
	mkdir -p $(DFT_DIR)/fault
	python3 scripts/netlist_fault.py tie-pin $(GATE_NETLIST) 'u_ctrl_regs.rule_rejected$$_DFFE_PP_' D 0 \
	  $(DFT_DIR)/fault/status_stuck.v
	! $(MAKE) --no-print-directory status-sim GATE_NETLIST=$(DFT_DIR)/fault/status_stuck.v GATE_RUN=$(DFT_DIR)/fault
	@grep "^BENCH FAIL" $(DFT_DIR)/fault/status/sim.log | head -3
	@echo "status-sim-fault: the netlist whose RULE_REJECTED never loads fails the test, as it must"

# Chain 5 with its flop 500 fed from the scan input of flop 499, which drops
# out of the chain, so the chain delivers one edge early with the other parity.
scan-sim-fault: gate-inputs
	rm -rf $(DFT_DIR)/fault/scan
	mkdir -p $(DFT_DIR)/fault
	python3 scripts/netlist_fault.py skip-flop $(GATE_NETLIST) $(SCAN_CHAINS) 5 500 $(DFT_DIR)/fault/scan_skip.v
	! $(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(DFT_DIR)/fault/scan_skip.v GATE_RUN=$(DFT_DIR)/fault
	@grep -q "^SCAN chain 5: scan_out is . after [0-9]* edges, before the chain" $(DFT_DIR)/fault/scan/sim.log
	@grep -q "SCAN SHIFT FAIL: 1 of 12 chains" $(DFT_DIR)/fault/scan/sim.log
	@echo "scan-sim-fault: the chain that lost a flop fails the shift, as it must"

# The fail flag of lane 0's high leaf collar held clear, so a stuck bit in
# that macro passes the march and BIST_FAIL never names it.
bist-sim-fault: gate-inputs
	rm -rf $(DFT_DIR)/fault/bist
	mkdir -p $(DFT_DIR)/fault
	python3 scripts/netlist_fault.py tie-pin $(GATE_NETLIST) 'gen_lane[0].u_lane.u_leaf_hi.u_collar.bist_fail$$_DFFE_PP_' D 0 \
	  $(DFT_DIR)/fault/bist_blind.v
	! $(MAKE) --no-print-directory bist-sim GATE_NETLIST=$(DFT_DIR)/fault/bist_blind.v GATE_RUN=$(DFT_DIR)/fault
	@grep "BENCH FAIL\|stuck bit .* in gen_lane\[0\].u_lane.u_leaf_hi" $(DFT_DIR)/fault/bist/sim.log | head -5
	@grep -q "^BENCH FAIL" $(DFT_DIR)/fault/bist/sim.log
	@echo "bist-sim-fault: the collar that never flags a fail fails the BIST run, as it must"

# apb_pslverr's register with its D logic copied, the APB reset synchronizer
# held released in the copy, so the register never sees the reset.
xcheck-fault: gate-inputs
	rm -rf $(DFT_DIR)/fault/xcheck
	mkdir -p $(DFT_DIR)/fault
	python3 scripts/netlist_fault.py drop-reset $(GATE_NETLIST) 'u_apb_slave.apb_pslverr$$_DFFE_PP_' \
	  'u_apb_reset.stage2$$_DFF_P_=0' $(DFT_DIR)/fault/xcheck_no_reset.v
	! $(MAKE) --no-print-directory xcheck GATE_NETLIST=$(DFT_DIR)/fault/xcheck_no_reset.v GATE_RUN=$(DFT_DIR)/fault
	@grep -q "^XCHECK apb_pslverr: unknown at" $(DFT_DIR)/fault/xcheck/sim.log
	@grep -q "XCHECK FAIL: 1 outputs unknown" $(DFT_DIR)/fault/xcheck/sim.log
	@echo "xcheck-fault: the register without its reset fails the check, as it must"

# RTL TESTS
# Directed tests beside the sign-off's bench, on the RTL at the level's
# defines and clock period, with the kit cells that the RTL instantiates.
# epoch-order: a stream's match report leaves before any result of the
# stream two later on its tag, also where the last byte of the first stream
# is all that its slot holds of that epoch (tests/epoch_order_tb.sv). Its
# fault run plants one fault in a copy of the RTL (scripts/rtl_fault.py, a
# fault of tests/faults/), and the test must fail on it.
RTL_TEST_DIR := $(LEVEL_DIR)/rtl_tests
RTL_TEST_RUN ?= $(RTL_TEST_DIR)
RTL_TEST_FILES ?= $(RTL_FILES)

.PHONY: epoch-order epoch-order-fault

# RTL_TEST RUN,TESTBENCH,TOP,PREFIX,PASS: one testbench on the RTL, whose
# report lines begin with PREFIX (lines of single cases with 'PREFIX case')
# and whose last line is PASS on a pass
define RTL_TEST
	rm -rf $(RTL_TEST_RUN)/$(1)
	mkdir -p $(RTL_TEST_RUN)/$(1)
	cat $(GATE_CELLS) > $(RTL_TEST_RUN)/$(1)/files.f
	printf '%s\n' $(SRAM_MODELS) $(RTL_TEST_FILES) $(BENCH_PACKAGES) $(2) >> $(RTL_TEST_RUN)/$(1)/files.f
	@$(RTL_SIMULATE) $(RTL_TEST_RUN)/$(1)/files.f $(3) $(RTL_TEST_RUN)/$(1)/sim.log $(addprefix -D ,$(DEFINES)) \
	  +period_ns=$(CLK_PERIOD_NS); status=$$?; \
	  grep "^$(4) \|^ERROR" $(RTL_TEST_RUN)/$(1)/sim.log | grep -v "^$(4) case " | head -8; tail -n 2 $(RTL_TEST_RUN)/$(1)/sim.log; \
	  test $$status = 0 && test "$$(tail -n 1 $(RTL_TEST_RUN)/$(1)/sim.log)" = "$(5)"
endef

epoch-order: $(GATE_CELLS)
	$(call RTL_TEST,epoch_order,tests/epoch_order_tb.sv,epoch_order_tb,EPOCH,EPOCH ORDER PASS)

# The fault: a slot's busy flag that a byte in the loop alone no longer sets
# for its epoch (tests/faults/slot_busy_loop.fault).
epoch-order-fault: $(GATE_CELLS)
	rm -rf $(RTL_TEST_DIR)/fault
	python3 scripts/rtl_fault.py tests/faults/slot_busy_loop.fault $(RTL_TEST_DIR)/fault/rtl $(RTL_FILES)
	! $(MAKE) --no-print-directory epoch-order RTL_TEST_RUN=$(RTL_TEST_DIR)/fault \
	  RTL_TEST_FILES="$$(cat $(RTL_TEST_DIR)/fault/rtl/files.txt)"
	@grep -q "a result of stream [0-9]* on tag [0-9]* left before the report of stream [0-9]*" \
	  $(RTL_TEST_DIR)/fault/epoch_order/sim.log
	@grep -q "^EPOCH ORDER FAIL" $(RTL_TEST_DIR)/fault/epoch_order/sim.log
	@echo "epoch-order-fault: the RTL whose busy flag leaves out a byte in the loop fails the test, as it must"

# SIGN-OFF
# The sign-off command judges what the targets above build. Each partial run
# gets its own output folder, since a run empties its folder first.
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := $(LEVEL_DIR)/signoff

.PHONY: path-classes retime lock function early ci signoff signoff-timing own-checks crossings densities ir-bumps worst-paths spares spares-fault cell-mix-fault \
  hold-report power-breakdown

lock:
	$(SIGNOFF) lock

# The RTL checks. The derivative shares the RTL, whose coverage and mutants
# the three-lane level judges, so its CI runs the lock, design and bench.
ifeq ($(LEVEL),lorca_dfa)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
else
FUNCTION_CHECKS := lock,design,bench
endif
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 6 --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/lorca_dfa.def --out $(SIGNOFF_OUT)/early

# Timing groups alone, between layouts
TIMING_CHECKS := slack,electrical,clocks,sdc,constrained,exceptions,parasitics,corners
signoff-timing:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(TIMING_CHECKS) --out $(SIGNOFF_OUT)/timing

# The whole sign-off on a layout built afresh, then the project's own checks
# of the final layout. It needs about 30 GB, so the sign-off runs of both
# levels take turns on a lock, while their flows may run side by side.
# After a change that moves the recorded figures, SIGNOFF_RECORD=--record
# writes them to runs/signoff.csv, to be committed.
SIGNOFF_RECORD ?=
signoff:
	rm -rf $(STAMPS) $(FLOW_WORK) $(addprefix $(BUILD)/,synth floorplan place cts route eco metal_eco final)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory final
	mkdir -p $(SIGNOFF_OUT)
	flock build/signoff.lock $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/full; echo $$? > $(SIGNOFF_OUT)/full.rc
	$(MAKE) --no-print-directory own-checks
	@python3 -c "import json; print('signoff:', json.load(open('$(SIGNOFF_OUT)/full/report.json'))['verdict'])"
	@test "$$(cat $(SIGNOFF_OUT)/full.rc)" = 0

# IR drop from supply bumps. The sign-off feeds every M9 strap over its whole
# length, as the parent's grid would. This study feeds the same grid from a
# bump array of BUMP_PITCH instead, in a copy of the configuration that holds
# the bumps' feed points.
BUMP_PITCH ?= 50
BUMPS_SUFFIX = $(if $(filter 50,$(BUMP_PITCH)),,-$(BUMP_PITCH))
BUMPS_CONFIG = $(SIGNOFF_OUT)/$(LEVEL)_bumps$(BUMPS_SUFFIX).toml
ir-bumps: final
	mkdir -p $(SIGNOFF_OUT)
	cp $(SIGNOFF_CONFIG) $(BUMPS_CONFIG)
	python3 scripts/supply_bumps.py $(BUILD)/final/lorca_dfa.def $(BUMP_PITCH) >> $(BUMPS_CONFIG)
	$(SIGNOFF) run $(BUMPS_CONFIG) --only grid,power,ir --out $(SIGNOFF_OUT)/ir-bumps$(BUMPS_SUFFIX)

own-checks:
	$(MAKE) --no-print-directory stage-clocks STAGE=final PARASITICS=extract
	$(MAKE) --no-print-directory check-floorplan STAGE=final
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory bist-sim
	$(MAKE) --no-print-directory status-sim
	$(MAKE) --no-print-directory status-sim-fault
	$(MAKE) --no-print-directory crossings
	$(MAKE) --no-print-directory densities
	$(MAKE) --no-print-directory spares
	$(MAKE) --no-print-directory power-breakdown

# Cell area over free area in each lane channel and strip of the final
# layout, for the run records
densities:
	DENSITY_DEF=$(BUILD)/final/lorca_dfa.def openroad -exit -no_splash -no_init -threads 8 scripts/region_density.tcl \
	  > $(BUILD)/final/densities.txt 2>&1 || { tail $(BUILD)/final/densities.txt; exit 1; }
	@grep "^DENSITY" $(BUILD)/final/densities.txt

# Spare groups of a layout: the whole mix in every group, the free spares
# tied and open, SPARE_USED of them in use, and the reach from each register
SPARE_USED ?= $(if $(ECO_PATCH),$(shell grep -c '_ASAP7_75t_R ' $(ECO_PATCH)),0)
SPARE_STAGE ?= final
spares:
	SPARE_DEF=$(BUILD)/$(SPARE_STAGE)/lorca_dfa.def SPARE_USED=$(SPARE_USED) openroad -exit -no_splash -no_init \
	  scripts/spare_report.tcl > $(BUILD)/$(SPARE_STAGE)/spares.txt 2>&1 || true
	@grep "^SPARE\|^  " $(BUILD)/$(SPARE_STAGE)/spares.txt
	@grep -q "^SPARE CHECK PASS" $(BUILD)/$(SPARE_STAGE)/spares.txt

# The spare check on a copy of the placed DEF where one spare flop is of
# another size, so its group lacks a flop of the mix; the check must fail
spares-fault: place
	mkdir -p $(BUILD)/fault
	sed 's/^\( *- spare_00_sdff_1 \)SDFHx1_/\1SDFHx2_/' $(BUILD)/place/lorca_dfa.def > $(BUILD)/fault/lorca_dfa_spare.def
	@! cmp -s $(BUILD)/place/lorca_dfa.def $(BUILD)/fault/lorca_dfa_spare.def || { echo "spares-fault: no spare changed"; exit 1; }
	SPARE_DEF=$(BUILD)/fault/lorca_dfa_spare.def SPARE_USED=0 openroad -exit -no_splash -no_init \
	  scripts/spare_report.tcl > $(BUILD)/fault/spares.txt 2>&1 || true
	@grep "FAIL" $(BUILD)/fault/spares.txt
	@grep -q "^  FAIL  spare group 00 has 1 SDFHx1, not 2" $(BUILD)/fault/spares.txt
	@echo "spares-fault: the group without its second flop fails the check, as it must"

# The cell mix check on a copy of the placed DEF whose standard cells are all
# SLVT; the check must fail on the share
cell-mix-fault: place
	mkdir -p $(BUILD)/fault
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9_]+_ASAP7_75t_)(R|L) /\1SL /' $(BUILD)/place/lorca_dfa.def > $(BUILD)/fault/lorca_dfa_slvt.def
	@! cmp -s $(BUILD)/place/lorca_dfa.def $(BUILD)/fault/lorca_dfa_slvt.def || { echo "cell-mix-fault: no cell changed"; exit 1; }
	MIX_DEF=$(BUILD)/fault/lorca_dfa_slvt.def MIX_SLVT_LIMIT=$(SLVT_LIMIT_PCT) openroad -exit -no_splash -no_init scripts/cell_mix.tcl \
	  > $(BUILD)/fault/cell_mix.txt 2>&1 || true
	@grep "^CELL" $(BUILD)/fault/cell_mix.txt
	@grep -q "^CELL MIX FAIL: SLVT share over $(SLVT_LIMIT_PCT)%" $(BUILD)/fault/cell_mix.txt
	@echo "cell-mix-fault: the all-SLVT copy fails the check, as it must"

# The worst setup path at SS of each crossing between units and of each port
# group, on the final layout with extracted wires, for the run records. The
# sign-off judges the slack; this report fails only where a group has no
# timed path.
crossings:
	@mkdir -p $(BUILD)/final/crossings
	ODB_FILE=$(BUILD)/final/lorca_dfa.odb CROSSING_DIR=$(BUILD)/final/crossings $(OWN_SESSION) $(LAYOUT_TCL) \
	  scripts/crossing_slack.tcl > $(BUILD)/final/crossings/crossings.log 2>&1 || \
	  { grep "^CROSSING" $(BUILD)/final/crossings/crossings.log || tail $(BUILD)/final/crossings/crossings.log; exit 1; }
	@grep "^CROSSING" $(BUILD)/final/crossings/crossings.log

# The worst setup path at SS of each stage and port class, with its cells,
# fanout and wire, in func and bist, for the run records (default: this
# level's final layout; CLASS_LEVEL names another level's)
CLASS_LEVEL ?= $(LEVEL)
CLASS_ODB = $(if $(filter $(LEVEL),$(CLASS_LEVEL)),$(BUILD),$(CLASS_LEVEL_DIR)/flow)/final/lorca_dfa.odb
CLASS_LEVEL_DIR = $(if $(filter lorca_dfa,$(CLASS_LEVEL)),build,build/$(CLASS_LEVEL))
CLASS_OUT ?= $(SIGNOFF_OUT)/classes-$(CLASS_LEVEL)
path-classes:
	@mkdir -p $(CLASS_OUT)
	@for mode in func bist; do \
	  ODB_FILE=$(CLASS_ODB) CLASS_DIR=$(CLASS_OUT) CLASS_MODE=$$mode $(OWN_SESSION) $(LAYOUT_TCL) scripts/path_classes.tcl \
	    > $(CLASS_OUT)/classes_$$mode.log 2>&1 || { grep "^CLASS" $(CLASS_OUT)/classes_$$mode.log || tail $(CLASS_OUT)/classes_$$mode.log; exit 1; }; \
	  grep "^CLASS" $(CLASS_OUT)/classes_$$mode.log; \
	done

# Hold cells of a layout by path class, and the clock skew, leaf and distance
# of each scan hop at FF, for the run records
HOLD_DEF ?= $(BUILD)/final/lorca_dfa.def
HOLD_OUT ?= $(BUILD)/final/hold
hold-report:
	mkdir -p $(HOLD_OUT)
	HOLD_DEF=$(HOLD_DEF) HOLD_CHAINS=$(SCAN_CHAINS) HOLD_OUT=$(HOLD_OUT) openroad -exit -no_splash -no_init -threads 4 \
	  scripts/hold_report.tcl > $(HOLD_OUT)/hold_report.log 2>&1 || { grep "^ERROR" $(HOLD_OUT)/hold_report.log || tail $(HOLD_OUT)/hold_report.log; exit 1; }
	@grep "^HOLD" $(HOLD_OUT)/hold_report.log

# The level's constraints and limits on another level's final layout, for
# timing alone: make lorca_dfa4_1g25-retime RETIME_LEVEL=lorca_dfa4 times the
# four-lane 1.0 GHz layout at the grade's clock, with sign-off's corners,
# derates and extracted wires.
RETIME_LEVEL ?= lorca_dfa4
RETIME_CONFIG = $(SIGNOFF_OUT)/$(LEVEL)_on_$(RETIME_LEVEL).toml
retime:
	mkdir -p $(SIGNOFF_OUT)
	sed 's#build/$(LEVEL)/#build/$(RETIME_LEVEL)/#' $(SIGNOFF_CONFIG) > $(RETIME_CONFIG)
	$(SIGNOFF) run $(RETIME_CONFIG) --only slack,exceptions --out $(SIGNOFF_OUT)/retime-$(RETIME_LEVEL); true
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/retime-$(RETIME_LEVEL) --output $(SIGNOFF_OUT)/retime-$(RETIME_LEVEL)/worst_paths.rst
	mkdir -p $(SIGNOFF_OUT)/retime-$(RETIME_LEVEL)/crossings
	ODB_FILE=build/$(RETIME_LEVEL)/flow/final/lorca_dfa.odb CROSSING_DIR=$(SIGNOFF_OUT)/retime-$(RETIME_LEVEL)/crossings \
	  $(OWN_SESSION) $(LAYOUT_TCL) scripts/crossing_slack.tcl > $(SIGNOFF_OUT)/retime-$(RETIME_LEVEL)/crossings/crossings.log 2>&1 || \
	  { tail $(SIGNOFF_OUT)/retime-$(RETIME_LEVEL)/crossings/crossings.log; exit 1; }
	@grep "^CROSSING" $(SIGNOFF_OUT)/retime-$(RETIME_LEVEL)/crossings/crossings.log

# Power of the signed-off layout by group, from the sign-off's power report
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/full $(BUILD)/final/lorca_dfa.def

# The three worst setup paths at SS and hold paths at FF of each mode, as a
# table for the run records
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/full --output $(SIGNOFF_OUT)/worst_paths.rst

# CI: the RTL checks run beside the directed RTL tests and the flow through
# global placement, then the equivalence proof of the placed netlist, the
# early constraint check, the floorplan and spare checks, and the register map
# test on the placed netlist. Routing and the sign-off run in make signoff.
PLACE_NETLIST := $(BUILD)/place/lorca_dfa_sim.v
ci:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/function.rc
	@echo "ci: RTL checks started in the background, log in $(SIGNOFF_OUT)/function.log"
	@( $(MAKE) --no-print-directory function > $(SIGNOFF_OUT)/function.log 2>&1; echo $$? > $(SIGNOFF_OUT)/function.rc ) &
	$(MAKE) --no-print-directory epoch-order
	$(if $(filter lorca_dfa,$(LEVEL)),$(MAKE) --no-print-directory epoch-order-fault)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(if $(filter lorca_dfa,$(LEVEL)),$(MAKE) --no-print-directory check-floorplan-fault spares-fault cell-mix-fault)
	$(if $(filter lorca_dfa4_1g25,$(LEVEL)),$(MAKE) --no-print-directory scan-start-fault)
	$(MAKE) --no-print-directory spares SPARE_STAGE=place
	ODB_FILE=$(BUILD)/place/lorca_dfa.odb NETLIST_FILE=$(PLACE_NETLIST) NETLIST_REMOVE_CELLS=TAPCELL_ASAP7_75t_R \
	  $(LAYOUT_TCL) flow/write_netlist.tcl > $(BUILD)/place/write_netlist.log 2>&1 || { tail $(BUILD)/place/write_netlist.log; exit 1; }
	$(MAKE) --no-print-directory status-sim GATE_NETLIST=$(PLACE_NETLIST) GATE_RUN=$(DFT_DIR)/place
	$(MAKE) --no-print-directory status-sim-fault GATE_NETLIST=$(PLACE_NETLIST)
	@while [ ! -f $(SIGNOFF_OUT)/function.rc ]; do sleep 10; done
	@tail -n 20 $(SIGNOFF_OUT)/function.log
	@test "$$(cat $(SIGNOFF_OUT)/function.rc)" = 0

# THE DERIVATIVE
# make lorca_dfa4-TARGET runs TARGET for the four-lane level, such as
# lorca_dfa4-place, lorca_dfa4-signoff, lorca_dfa4-handoff or lorca_dfa4-ci.
lorca_dfa4-%:
	@$(MAKE) --no-print-directory LEVEL=lorca_dfa4 $*

# THE 1.25 GHZ GRADE
# make lorca_dfa4_1g25-TARGET runs TARGET for the four-lane block's 1.25 GHz
# grade, such as lorca_dfa4_1g25-signoff or lorca_dfa4_1g25-handoff.
lorca_dfa4_1g25-%:
	@$(MAKE) --no-print-directory LEVEL=lorca_dfa4_1g25 $*
