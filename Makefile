# ==========================================================================
# Makefile
# Flow of every level from synthesis to placement, and its checks
# ==========================================================================

include flow/config.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

B       := $(BUILD_DIR)
LOGS    := $(B)/logs
YOSYS   := yosys
ROUTER  := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
# The stages after placement run on a fixed thread count of their own, so
# that a clean checkout repeats them exactly whatever NUM_THREADS is.
STAGE   := NUM_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
# Sign-off configuration of the level, and a suffix that keeps the output
# folders of other levels apart from tsf's
SIGNOFF_TOML := signoff/$(LEVEL).toml
LEVEL_SUFFIX := $(if $(filter tsf,$(LEVEL)),,-$(LEVEL))
SDC_FILES := flow/sdc/tsf_func.sdc flow/sdc/tsf_shift.sdc
LOADER    := flow/scripts/load.tcl flow/scripts/layer_rc.tcl
KIT_VIEWS  = $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(FAST_LIB) $(MACRO_LEF) $(MACRO_SLOW) $(MACRO_FAST)

.PHONY: all synth floorplan pdn place cts grt route eco antenna final clock-report picture check-floorplan \
        check-floorplan-bad check-row-fit check-regions check-regions-bad early ci-flow ci-flow-all synth-count function-check ci maps \
        placed-maps placed-picture views power-report power-breakdown power-breakdown-bad power-estimate signoff signoff-level clean FORCE

all: place check-floorplan

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# A stage reruns when the checksum of its inputs changes, never on file
# dates, because a fresh checkout dates every file anew.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis reads only these keys of the design file.
DESIGN_KEYS = $(shell jq -c '{top, files, inc, defines, clocks}' $(DESIGN_JSON) | sha256sum)

$(B)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) flow/scripts/synth.tcl flow/scripts/abc.script,$(DESIGN_KEYS) $(SYNTH_LIB) $(MACRO_SLOW) $(DONT_USE) $(CLOCK_GATE_MIN))

$(B)/floorplan.sum: $(B)/synth.v FORCE
	$(call stamp,$(B)/synth.v flow/scripts/floorplan.tcl $(SDC_FILES) $(LOADER),$(KIT_VIEWS) $(DESIGN) $(CELL_AREA) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(ROW_B_ROWS) $(STRAP_WIDTH) $(STRAP_PITCH) $(STRAP_OFFSET) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE))

$(B)/pdn.sum: $(B)/floorplan.odb FORCE
	$(call stamp,$(B)/floorplan.odb flow/scripts/pdn.tcl $(LOADER),$(MACROS) $(STRAP_WIDTH) $(STRAP_PITCH) $(STRAP_OFFSET))

$(B)/place.sum: $(B)/pdn.odb FORCE
	$(call stamp,$(B)/pdn.odb $(B)/synchronizers.txt flow/scripts/place.tcl flow/scripts/spares.tcl $(SDC_FILES) $(LOADER),$(PLACE_DENSITY) $(SCAN_CHAINS) $(PLACE_CONGESTION) $(SPARE_SHARE) $(SPARE_CLUSTER) $(SPARE_REGIONS) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE))

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
synth: $(B)/synth.v
$(B)/synth.v: $(B)/synth.sum
	$(YOSYS) -c flow/scripts/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -A6 "^cells, all" $(LOGS)/synth.log

# First synthesis with the area-oriented mapping, for the cell count that
# sizes an outline. It leaves the flow's netlist alone.
synth-count:
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/scripts/synth_count.tcl > $(LOGS)/synth_count.log 2>&1 || { tail -20 $(LOGS)/synth_count.log; exit 1; }
	@cat $(B)/reports/synth_count.txt

floorplan: $(B)/floorplan.odb
$(B)/floorplan.odb: $(B)/floorplan.sum
	$(ROUTER) flow/scripts/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }

pdn: $(B)/pdn.odb
$(B)/pdn.odb: $(B)/pdn.sum
	$(ROUTER) flow/scripts/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

place: $(B)/place.odb
$(B)/place.odb: $(B)/place.sum
	$(ROUTER) flow/scripts/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }

# --------------------------------------------------------------------------
# Clock tree, routing and hand-off views
# --------------------------------------------------------------------------
CTS_KEYS   = $(DONT_USE) $(CTS_TRUNK_BUFFER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
             $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_PAD_BUFFER) $(CTS_BRANCH_PAD_BUFFER) $(CTS_PAD_CHAIN_BUFFER) $(CTS_PAD_STEP) $(CTS_PAD_ROUNDS) $(CTS_LEAF_WINDOW) $(CTS_TAP_PITCH) $(CTS_SPINE_BUFFER) $(CTS_TAP_BUFFER) $(CTS_TAP_GROUP_BUFFER) $(CTS_CLUSTER_BUFFER) $(CTS_LEAF_BUFFER) $(CTS_MAX_CAP) $(ECO_CLOCK_MAX_CAP) $(CLOCK_WIRE_RES) $(CLOCK_WIRE_CAP) \
             $(CTS_SETUP_MARGIN) $(SETUP_REPAIR_TNS) $(HOLD_MARGIN) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE) $(FLOW_THREADS)
KIT_GDS    = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
PYTHON_EXE ?= python3

$(B)/cts.sum: $(B)/place.odb FORCE
	$(call stamp,$(B)/place.odb flow/scripts/cts.tcl flow/scripts/clock_split.tcl $(SDC_FILES) $(LOADER),$(CTS_KEYS))

$(B)/grt.sum: $(B)/cts.odb FORCE
	$(call stamp,$(B)/cts.odb flow/scripts/grt.tcl flow/scripts/clock_split.tcl flow/scripts/macro_diodes.tcl $(SDC_FILES) $(LOADER),$(ANTENNA_DIODE) $(ANTENNA_ROUNDS) $(CLOCK_ROUTING_LAYERS) $(UPPER_LAYER_ADJUSTMENT) $(TOP_LAYER_ADJUSTMENT) $(CLOCK_NDR) $(CLOCK_LINE_SPAN) $(SETUP_MARGIN) $(SETUP_REPAIR_TNS) $(HOLD_MARGIN) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE) $(FLOW_THREADS))

$(B)/route.sum: $(B)/grt.odb FORCE
	$(call stamp,$(B)/grt.odb flow/scripts/drt.tcl $(LOADER),$(FILL_CELLS) $(ANTENNA_DIODE) $(ANTENNA_ROUTES) $(ROUTE_THREADS))

$(B)/eco.sum: $(B)/route.odb FORCE
	$(call stamp,$(B)/route.odb flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/clock_split.tcl flow/scripts/macro_diodes.tcl flow/scripts/port_diodes.tcl $(SDC_FILES) $(LOADER),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_MAX_CAP) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE) $(FILL_CELLS) $(ANTENNA_DIODE) $(ANTENNA_ROUTES) $(ROUTE_THREADS) $(FLOW_THREADS))

$(B)/antenna.sum: $(B)/eco.odb FORCE
	$(call stamp,$(B)/eco.odb flow/scripts/write_def.tcl flow/scripts/merge_gds.py flow/scripts/antenna_strict.py flow/scripts/eco_extract.tcl flow/scripts/antenna_eco.tcl flow/scripts/eco_common.tcl flow/scripts/macro_diodes.tcl flow/scripts/port_diodes.tcl $(SDC_FILES) $(LOADER),$(KIT_GDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(DONT_USE) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE) $(ANTENNA_DIODE) $(ANTENNA_ROUTES) $(FILL_CELLS) $(ANTENNA_THREADS) $(ROUTE_THREADS) $(FLOW_THREADS))

$(B)/final.sum: $(B)/antenna.odb FORCE
	$(call stamp,$(B)/antenna.odb flow/scripts/final.tcl flow/scripts/merge_gds.py $(SDC_FILES) $(LOADER),$(KIT_GDS) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE))

cts: $(B)/cts.odb
$(B)/cts.odb: $(B)/cts.sum
	$(STAGE) flow/scripts/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }

grt: $(B)/grt.odb
$(B)/grt.odb: $(B)/grt.sum
	$(STAGE) flow/scripts/grt.tcl > $(LOGS)/grt.log 2>&1 || { tail -20 $(LOGS)/grt.log; exit 1; }

route: $(B)/route.odb
$(B)/route.odb: $(B)/route.sum
	$(STAGE) flow/scripts/drt.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }

# The ECO repairs what extraction shows on the routed database and
# reroutes only the nets that it touched. Each round works on the
# extraction of the database that the round before wrote.
ECO_ROUND = ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(STAGE) flow/scripts/eco.tcl > $(LOGS)/$(3).log 2>&1 || { tail -20 $(LOGS)/$(3).log; exit 1; }
ECO_EXTRACT = ECO_INPUT=$(1) $(STAGE) flow/scripts/eco_extract.tcl > $(LOGS)/$(1)_extract.log 2>&1 || { tail -20 $(LOGS)/$(1)_extract.log; exit 1; }

eco: $(B)/eco.odb
$(B)/eco1.odb: $(B)/eco.sum
	$(call ECO_EXTRACT,route)
	$(call ECO_ROUND,1,route,eco1)

$(B)/eco2.odb: $(B)/eco1.odb
	$(call ECO_EXTRACT,eco1)
	$(call ECO_ROUND,2,eco1,eco2)

$(B)/eco3.odb: $(B)/eco2.odb
	$(call ECO_EXTRACT,eco2)
	$(call ECO_ROUND,3,eco2,eco3)

# The last round mends clock pin slew and skews the clocks of the setup
# endpoints left under the margin.
$(B)/eco4.sum: $(B)/eco3.odb FORCE
	$(call stamp,$(B)/eco3.odb flow/scripts/eco_extract.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_common.tcl flow/scripts/clock_split.tcl flow/scripts/macro_diodes.tcl flow/scripts/port_diodes.tcl $(SDC_FILES) $(LOADER),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_MAX_CAP) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE) $(FILL_CELLS) $(ANTENNA_DIODE) $(ANTENNA_ROUTES) $(ROUTE_THREADS) $(FLOW_THREADS))

$(B)/eco.odb: $(B)/eco4.sum
	$(call ECO_EXTRACT,eco3)
	$(STAGE) flow/scripts/eco_clock.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }

# The antenna stage reads the clock round's database as a GDS with the
# strict antenna deck, which sees the metal inside the SRAMs, and puts a
# diode beside each gate that it marks. On the database's extraction it
# also sizes up the drivers of SRAM inputs near their slew limit, which
# repair_design leaves, and repairs design rules
# (flow/scripts/antenna_eco.tcl). The final GDS is read with the same deck
# by antenna-strict.
ANTENNA_MARKER_DIR := $(B)/antenna_markers
antenna: $(B)/antenna.odb
$(B)/antenna.odb: $(B)/antenna.sum
	DEF_DB=$(B)/eco.odb DEF_FILE=$(B)/eco.def $(ROUTER) flow/scripts/write_def.tcl > $(LOGS)/eco_def.log 2>&1 || { tail -20 $(LOGS)/eco_def.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/merge_gds.py $(B)/eco.def $(B)/eco.gds $(KIT_GDS) > $(LOGS)/eco_gds.log 2>&1 || { tail -20 $(LOGS)/eco_gds.log; exit 1; }
	rc=0; $(PYTHON_EXE) flow/scripts/antenna_strict.py $(B)/eco.gds $(DESIGN) $(ANTENNA_MARKER_DIR) $(ANTENNA_THREADS) > $(LOGS)/antenna_markers.log 2>&1 || rc=$$?; \
	if [ $$rc -gt 1 ]; then tail -20 $(LOGS)/antenna_markers.log; exit 1; fi
	cp $(ANTENNA_MARKER_DIR)/summary.txt $(B)/reports/antenna_markers.txt
	head -2 $(ANTENNA_MARKER_DIR)/summary.txt
	$(call ECO_EXTRACT,eco)
	ANTENNA_ECO_INPUT=eco ANTENNA_ECO_OUTPUT=antenna ANTENNA_MARKERS=$(ANTENNA_MARKER_DIR)/summary.txt \
	    $(STAGE) flow/scripts/antenna_eco.tcl > $(LOGS)/antenna.log 2>&1 || { tail -20 $(LOGS)/antenna.log; exit 1; }
	@grep -E "^(Marked cells|Antenna ECO|Detailed route violations|Antenna violations)" $(LOGS)/antenna.log

final: $(B)/final.gds
$(B)/final.gds: $(B)/final.sum
	$(STAGE) flow/scripts/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/merge_gds.py $(B)/final.def $@ $(KIT_GDS) > $(LOGS)/merge_gds.log 2>&1 || { tail -20 $(LOGS)/merge_gds.log; exit 1; }

# Each corner is measured in a session of its own.
CLOCK_DB ?= $(B)/cts.odb
clock-report: $(CLOCK_DB)
	for corner in slow typical fast; do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(ROUTER) flow/scripts/clock_report.tcl \
	        > $(LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	    tail -1 $(LOGS)/clock_report_$$corner.log; \
	done; exit $${status:-0}

# Congestion of the global route, and the drop of each supply net from the
# last whole sign-off run
MAPS := $(if $(LEVEL_SUFFIX),$(B)/maps,build/maps)
IR   := build/signoff/$(LEVEL)/ir

maps: $(B)/grt.odb
	@mkdir -p $(MAPS)
	CONGESTION_DB=$< CONGESTION_CSV=$(MAPS)/congestion.csv $(ROUTER) flow/scripts/congestion_map.tcl
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/heatmap.py $(MAPS)/congestion.csv runs/$(LEVEL)_congestion.png \
	    --min 40 --max 120 --unit % --title "Global routing congestion, usage over capacity"
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/drop_map.py $(IR)/VDD.voltage.csv runs/$(LEVEL)_drop_vdd.png \
	    --net VDD --supply 1.2 --die $(DIE) --max 3.2 --csv $(MAPS)/drop_vdd.csv
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/drop_map.py $(IR)/VSS.voltage.csv runs/$(LEVEL)_drop_vss.png \
	    --net VSS --ground --die $(DIE) --max 3.2 --csv $(MAPS)/drop_vss.csv

# Before the clock tree: the congestion of the placement stage's global
# route and a picture of the placed cells, from a stream of the placed DEF
placed-maps: $(B)/place.odb
	@mkdir -p $(MAPS)
	CONGESTION_DB=$(B)/place_route.odb CONGESTION_CSV=$(MAPS)/placed_congestion.csv $(ROUTER) flow/scripts/congestion_map.tcl
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/heatmap.py $(MAPS)/placed_congestion.csv runs/$(LEVEL)_placed_congestion.png \
	    --min 40 --max 120 --unit % --title "Global routing congestion after placement, usage over capacity"

placed-picture: runs/$(LEVEL)_placed_layout.png

runs/$(LEVEL)_placed_layout.png: $(B)/place.odb flow/scripts/picture.py
	DEF_DB=$< DEF_FILE=$(B)/place.def $(ROUTER) flow/scripts/write_def.tcl > $(LOGS)/place_def.log 2>&1 || { tail -20 $(LOGS)/place_def.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/merge_gds.py $(B)/place.def $(B)/place.gds $(KIT_GDS) > $(LOGS)/place_gds.log 2>&1 || { tail -20 $(LOGS)/place_gds.log; exit 1; }
	PICTURE_GDS=$(B)/place.gds PICTURE_DEF=$(B)/place.def PICTURE_TAPS="$(TAPS)" PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) flow/scripts/picture.py > $(LOGS)/placed_picture.log 2>&1 || { tail -20 $(LOGS)/placed_picture.log; exit 1; }
	@tail -1 $(LOGS)/placed_picture.log

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
check-floorplan: $(B)/place.odb check-floorplan-bad check-row-fit
	CHECK_DB=$(B)/place.odb $(ROUTER) flow/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# A level whose outline comes near its row fit names a cell area at which
# the width from the aspect misses the row: the floor must then set the
# width, and the rows must fit.
ROW_FIT := $(B)/row-fit

check-row-fit: $(B)/synth.v
ifneq ($(ROW_FIT_AREA),)
	@rm -rf $(ROW_FIT) && mkdir -p $(ROW_FIT) $(LOGS)
	ln -s $(abspath $(B)/synth.v) $(ROW_FIT)/synth.v
	BUILD_DIR=$(ROW_FIT) CELL_AREA=$(ROW_FIT_AREA) $(ROUTER) flow/scripts/floorplan.tcl > $(LOGS)/floorplan_row_fit.log 2>&1 || { tail -5 $(LOGS)/floorplan_row_fit.log; exit 1; }
	@grep -m1 "^Core .* width set by the row fit" $(LOGS)/floorplan_row_fit.log || { echo "the row fit did not set the width at $(ROW_FIT_AREA) um2 of cells"; exit 1; }
	@[ -s $(ROW_FIT)/floorplan.odb ] || { echo "no floorplan at $(ROW_FIT_AREA) um2 of cells"; exit 1; }
else
	@echo "no row-fit case for level $(LEVEL)"
endif

# A copy with one queue macro flipped, one isolation cell moved from its
# pin and five spare cells broken must fail the check on each: a spare
# gate with a floating input, one with a loaded output and one without
# dont_touch, a spare flop clocked from the clk port and one bypassed in
# its scan chain. The floorplan on a core given too narrow for a queue
# row must stop without a database.
NARROW := $(B)/narrow

check-floorplan-bad: $(B)/place.odb
	@rm -rf $(NARROW) && mkdir -p $(NARROW)
	ln -s $(abspath $(B)/synth.v) $(NARROW)/synth.v
	@if BUILD_DIR=$(NARROW) CORE_WIDTH=$(NARROW_WIDTH) $(ROUTER) flow/scripts/floorplan.tcl > $(LOGS)/floorplan_narrow.log 2>&1; then \
	    echo "the floorplan passed a core $(NARROW_WIDTH) um wide"; exit 1; \
	fi
	@grep -m1 "queue row does not fit: $$(( $(QUEUE_BANKS) / 2 )) macros need" $(LOGS)/floorplan_narrow.log || { tail -5 $(LOGS)/floorplan_narrow.log; exit 1; }
	@[ ! -e $(NARROW)/floorplan.odb ] || { echo "the floorplan wrote a database for a row that does not fit"; exit 1; }
	$(ROUTER) flow/scripts/break_floorplan.tcl > $(LOGS)/break_floorplan.log 2>&1
	@if CHECK_DB=$(B)/broken.odb $(ROUTER) flow/scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed the broken copy"; exit 1; \
	fi
	@grep "FAIL" $(LOGS)/check_floorplan_bad.log
	@grep -q "^FAIL .*in row A is R0" $(LOGS)/check_floorplan_bad.log || { echo "check_floorplan missed the flipped macro"; exit 1; }
	@floating=$$(sed -n 's/^Left \(.*\) floating$$/\1/p' $(LOGS)/break_floorplan.log); \
	if [ -z "$$floating" ] || ! grep -qF "FAIL  every spare input on a tie cell (1 untied: $$floating)" $(LOGS)/check_floorplan_bad.log; then \
	    echo "check_floorplan missed the floating spare input"; exit 1; \
	fi
	@grep -q "^FAIL  link data isolation: 108 cells of 108 beside their pins at the channel's south edge, misplaced: " \
	    $(LOGS)/check_floorplan_bad.log || { echo "check_floorplan missed the moved isolation cell"; exit 1; }
	@loaded=$$(sed -n 's|^Loaded \([^/]*\)/.* with .*$$|\1|p' $(LOGS)/break_floorplan.log); \
	if [ -z "$$loaded" ] || ! grep -qxF "FAIL  no spare output loaded (1 loaded: $$loaded)" $(LOGS)/check_floorplan_bad.log; then \
	    echo "check_floorplan missed the loaded spare output"; exit 1; \
	fi
	@released=$$(sed -n 's/^Released \(.*\) from dont_touch$$/\1/p' $(LOGS)/break_floorplan.log); \
	if [ -z "$$released" ] || ! grep -qxF "FAIL  spare gates and ties dont_touch, spare flops free (1 not: $$released)" \
	        $(LOGS)/check_floorplan_bad.log; then \
	    echo "check_floorplan missed the spare gate without dont_touch"; exit 1; \
	fi
	@free=$$(sed -n 's/^Clocked \(.*\) from the clk port$$/\1/p' $(LOGS)/break_floorplan.log); \
	if [ -z "$$free" ] || ! grep -qxF "FAIL  every spare flop behind a root gate of $(SPARE_REGIONS) (1 elsewhere: $$free)" \
	        $(LOGS)/check_floorplan_bad.log; then \
	    echo "check_floorplan missed the free-running spare flop"; exit 1; \
	fi
	@bypassed=$$(sed -n 's/^Bypassed \(.*\) in its scan chain$$/\1/p' $(LOGS)/break_floorplan.log); \
	if [ -z "$$bypassed" ] || ! grep -qxE "FAIL  [0-9]+ of [0-9]+ spare flops in scan chains: $$bypassed" $(LOGS)/check_floorplan_bad.log; then \
	    echo "check_floorplan missed the spare flop outside the chains"; exit 1; \
	fi
	@echo "check_floorplan failed the broken copy, as it must"

# Registers of each unit in its band. It runs outside CI, because the
# queue banks and vote banks do not meet it yet (tb/pending).
check-regions: $(B)/place.odb check-regions-bad
	CHECK_DB=$(B)/place.odb $(ROUTER) flow/scripts/check_regions.tcl 2>&1 | tee $(LOGS)/check_regions.log

# A copy with the merge unit moved north of row B must fail the check on
# that unit.
check-regions-bad: $(B)/place.odb
	$(ROUTER) flow/scripts/break_regions.tcl > $(LOGS)/break_regions.log 2>&1
	@if CHECK_DB=$(B)/broken_regions.odb $(ROUTER) flow/scripts/check_regions.tcl > $(LOGS)/check_regions_bad.log 2>&1; then \
	    echo "check_regions passed a moved merge unit"; exit 1; \
	fi
	@grep -q "^FAIL  unit merge:" $(LOGS)/check_regions_bad.log || { cat $(LOGS)/check_regions_bad.log; echo "check_regions missed the moved merge unit"; exit 1; }
	@grep "^FAIL  unit merge:" $(LOGS)/check_regions_bad.log
	@echo "check_regions failed the moved merge unit, as it must"

# The picture is drawn from the final GDS by KLayout, without a display.
picture: runs/$(LEVEL)_layout.png
# Supply taps at x = (2k - 1) W / 10 on the centreline
TAPS = $(shell awk 'BEGIN { for (k = 1; k <= 5; k++) printf "%.2f ", (2 * k - 1) * $(word 1,$(DIE)) / 10 }')

# The spare cells and their ties are marked.
runs/$(LEVEL)_layout.png: $(B)/final.gds flow/scripts/picture.py
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' \
	    $(B)/final.def > $(B)/spare_cells.txt
	@[ -s $(B)/spare_cells.txt ] || { echo "no spare cell in $(B)/final.def"; exit 1; }
	PICTURE_GDS=$< PICTURE_DEF=$(B)/final.def PICTURE_TAPS="$(TAPS)" PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    PICTURE_MARK=$(B)/spare_cells.txt PICTURE_MARK_LABEL="spare cells" \
	    $(PYTHON_EXE) flow/scripts/picture.py > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	@tail -1 $(LOGS)/picture.log

early: $(B)/place.odb
	signoff run $(SIGNOFF_TOML) --early $(B)/place.odb --out build/signoff-early$(LEVEL_SUFFIX)

ci-flow: place check-floorplan early

# Both levels side by side, each on four threads and without the
# placement's congestion route, with its log in its own build folder.
# Each level takes its design file and build folder from its settings,
# never from the caller's environment. DESIGN_JSON_tsf80 and the like can
# name another design file for one level, and CI_BUILD another parent
# folder.
CI_LEVELS := tsf tsf80
CI_BUILD  ?= build

ci-flow-all:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(CI_LEVELS)) $(addprefix ci-flow-level-,$(CI_LEVELS)) || status=1; \
	echo "ci-flow-all: $$(( $$(date +%s) - start )) s"; exit $${status:-0}

ci-flow-level-%: FORCE
	@mkdir -p $(CI_BUILD)/$*/logs
	@start=$$(date +%s); \
	if env -u DESIGN_JSON -u BUILD_DIR $(MAKE) --no-print-directory -j1 ci-flow LEVEL=$* BUILD_DIR=$(CI_BUILD)/$* NUM_THREADS=4 PLACE_CONGESTION=0 \
	        $(if $(DESIGN_JSON_$*),DESIGN_JSON=$(DESIGN_JSON_$*)) > $(CI_BUILD)/$*/logs/ci_flow.log 2>&1; then status=0; else status=1; fi; \
	grep -h "^check_floorplan\|failed the broken copy\|does not fit\|row fit\|SIGNOFF" $(CI_BUILD)/$*/logs/ci_flow.log || true; \
	echo "ci-flow LEVEL=$*: $$(( $$(date +%s) - start )) s, $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	[ $$status = 0 ] || { tail -30 $(CI_BUILD)/$*/logs/ci_flow.log; exit 1; }

# --------------------------------------------------------------------------
# Sign-off groups on the sources, and the CI entry
# --------------------------------------------------------------------------
# Coverage is judged from RTL freeze on.
function-check:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants --out build/signoff-function$(LEVEL_SUFFIX)

function-check-%: FORCE
	$(MAKE) --no-print-directory function-check LEVEL=$*

# The sources' checks of both levels, the bench at three sizes, the
# held-valid and timeout-write tests and the flow of both levels are
# independent, so CI runs them side by side (make -j).
CI_SOURCES := $(addprefix function-check-,$(CI_LEVELS)) bench-ci bench-edges-bad \
              held-64 held-80 held-64-bad held-80-bad timeout-write-64 timeout-write-80 timeout-write-64-bad \
              timeout-write-80-bad antenna-strict-bad

ci: $(CI_SOURCES) ci-flow-all

# --------------------------------------------------------------------------
# Hand-off views and the whole sign-off
# --------------------------------------------------------------------------
HANDOFF        ?= $(B)/handoff
HANDOFF_WORK   := $(B)/handoff-work
HANDOFF_BAD    := $(B)/handoff-bad
HANDOFF_INPUTS := $(B)/final.odb $(B)/final.gds $(B)/final.spef $(foreach corner,slow typical fast,$(B)/final_$(corner).spef)
VIEW_MODES     := func shift
VIEW_CORNERS   := slow typical fast
HANDOFF_ENV     = HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) TYP_LIB="$(TYP_LIB)" MACRO_TYP="$(MACRO_TYP)" \
                  CHECK_TOML=$(SIGNOFF_TOML)

.PHONY: handoff-inputs handoff handoff-check handoff-check-bad

# The views are made from the final database as it stands. They never
# rebuild it, so that a copied database can be handed off, and a missing
# input stops here.
handoff-inputs:
	@for input in $(HANDOFF_INPUTS); do \
	    [ -s $$input ] || { echo "missing $$input, which make final writes"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS)

# Each timing view is written in a session of its own, so that the fast
# view carries only fast delays.
views: handoff-inputs
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    log=$(LOGS)/views_$${mode}_$$corner.log; \
	    $(HANDOFF_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(ROUTER) flow/scripts/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done

handoff: handoff-inputs
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory views
	$(HANDOFF_ENV) $(ROUTER) flow/scripts/abstract.tcl > $(LOGS)/abstract.log 2>&1 || { tail -20 $(LOGS)/abstract.log; exit 1; }
	$(HANDOFF_ENV) $(ROUTER) flow/scripts/netlist.tcl > $(LOGS)/netlist.log 2>&1 || { tail -20 $(LOGS)/netlist.log; exit 1; }
	for mode in $(VIEW_MODES); do \
	    $(HANDOFF_ENV) HANDOFF_MODE=$$mode $(ROUTER) flow/scripts/handoff_sdc.tcl > $(LOGS)/sdc_$$mode.log 2>&1 || { tail -20 $(LOGS)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(B)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(B)/final.spef $(HANDOFF)/$(DESIGN)_all_corners.spef
	flow/scripts/manifest.sh $(HANDOFF) $(B)/final.odb > $(HANDOFF_WORK)/MANIFEST.txt
	mv $(HANDOFF_WORK)/MANIFEST.txt $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt

# Every view is read back by the tool that uses it.
handoff-check:
	$(HANDOFF_ENV) CHECK_DIE="$(DIE)" tests/handoff/run_checks.sh $(HANDOFF) $(LOGS)/handoff_check

# A truncated abstract and a Liberty view with one group left open must
# each fail its read-back.
handoff-check-bad:
	@[ -s $(HANDOFF)/$(DESIGN).lef ] && [ -s $(HANDOFF)/$(DESIGN)_func_slow.lib ] || { echo "no hand-off views in $(HANDOFF)"; exit 1; }
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	head -n $$(( $$(wc -l < $(HANDOFF)/$(DESIGN).lef) / 2 )) $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_BAD)/$(DESIGN).lef
	sed '0,/^      }$$/{/^      }$$/d}' $(HANDOFF)/$(DESIGN)_func_slow.lib > $(HANDOFF_BAD)/$(DESIGN)_func_slow.lib
	@if [ "$$(diff $(HANDOFF)/$(DESIGN)_func_slow.lib $(HANDOFF_BAD)/$(DESIGN)_func_slow.lib | grep -c '^<')" -ne 1 ]; then \
	    echo "no group of the Liberty view was left open"; exit 1; \
	fi
	@if $(HANDOFF_ENV) CHECK_DIE="$(DIE)" tests/handoff/run_checks.sh $(HANDOFF) $(LOGS)/handoff_bad lef $(HANDOFF_BAD)/$(DESIGN).lef \
	        > $(LOGS)/handoff_bad_lef.log 2>&1; then \
	    echo "the abstract check passed a truncated LEF"; exit 1; \
	fi
	@grep -m3 "Error\|FAIL" $(LOGS)/handoff_bad_lef.log
	@if $(HANDOFF_ENV) tests/handoff/run_checks.sh $(HANDOFF) $(LOGS)/handoff_bad liberty $(HANDOFF_BAD)/$(DESIGN)_func_slow.lib \
	        > $(LOGS)/handoff_bad_lib.log 2>&1; then \
	    echo "the Liberty check passed a view with an open group"; exit 1; \
	fi
	@grep -m3 "Error\|FAIL" $(LOGS)/handoff_bad_lib.log
	@echo "the read-back failed the truncated abstract and the broken Liberty view, as it must"

POWER := build/power$(LEVEL_SUFFIX)

power-report: $(B)/final.gds
	tests/power/run_power.sh $(B)/final.v $(B)/final.spef $(POWER)

# The breakdown reads the per-cell listing that the power report leaves in
# its folder, so it runs after make power-report on the same database.
POWER_BREAKDOWN_BAD := build/power-breakdown-bad$(LEVEL_SUFFIX)

power-breakdown: power-breakdown-bad
	tests/power/breakdown.py --top $(DESIGN) $(POWER) $(B)/final.v $(TYP_LIB) $(POWER)/power_breakdown.txt

# A listing with one trunk buffer left out must fail the sum.
power-breakdown-bad:
	rm -rf $(POWER_BREAKDOWN_BAD) && mkdir -p $(POWER_BREAKDOWN_BAD)
	for name in workload quarter idle; do \
	    grep -v '^clk_trunk' $(POWER)/$$name.cells.txt > $(POWER_BREAKDOWN_BAD)/$$name.cells.txt; \
	    cp $(POWER)/$$name.power.txt $(POWER_BREAKDOWN_BAD)/; \
	done
	@if tests/power/breakdown.py --top $(DESIGN) $(POWER_BREAKDOWN_BAD) $(B)/final.v $(TYP_LIB) $(POWER_BREAKDOWN_BAD)/power_breakdown.txt \
	        > $(POWER_BREAKDOWN_BAD).log 2>&1; then \
	    echo "the breakdown passed a listing without the trunk buffers"; exit 1; \
	fi
	@grep -m1 "^FAIL idle: breakdown sums to" $(POWER_BREAKDOWN_BAD).log || { cat $(POWER_BREAKDOWN_BAD).log; exit 1; }
	@echo "the breakdown failed a listing without the trunk buffers, as it must"

# Before routing the netlist and the placement estimate of its wires are
# taken from the clock-tree database.
ESTIMATE_DB ?= $(B)/cts.odb
ESTIMATE    ?= build/power-estimate$(LEVEL_SUFFIX)

power-estimate: $(ESTIMATE_DB)
	@mkdir -p $(ESTIMATE)
	POWER_DB=$< POWER_NETLIST=$(ESTIMATE)/cts.v POWER_SPEF=$(ESTIMATE)/cts.spef \
	    $(ROUTER) tests/power/write_estimate.tcl > $(ESTIMATE)/write_estimate.log 2>&1 || { tail -20 $(ESTIMATE)/write_estimate.log; exit 1; }
	tests/power/run_power.sh --estimate $(ESTIMATE)/cts.v $(ESTIMATE)/cts.spef $(ESTIMATE)/run

# Power of the held-valid run on the level's final netlist, with the link
# gates' branches
.PHONY: held-power

held-power: $(B)/final.gds
	tests/eco/held_power.sh $(B)/final.v $(B)/final.spef build/held-power$(LEVEL_SUFFIX)

# The whole sign-off of one level runs on its final database, after the
# project's own scripts, and reports every check however the scripts end.
# The scripts that fail are listed in the log. The sign-off command stands
# in a line of its own, so that make -n does not run it.
SIGNOFF_SCRIPTS := check-regions clock-report scan-shift scan-shift-bad xprop xprop-bad power-report power-breakdown \
                   antenna-strict antenna-strict-bad
SCRIPT_MISSES   := $(LOGS)/signoff_scripts_failed.txt

signoff-level: $(B)/final.gds views
	mkdir -p $(LOGS) && rm -f $(SCRIPT_MISSES); \
	for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target CLOCK_DB=$(B)/final.odb CLOCK_SPEF=$(B)/final_%s.spef SCAN_DB=$(B)/final.odb \
	        || echo $$target >> $(SCRIPT_MISSES); \
	done
	status=0; \
	signoff run $(SIGNOFF_TOML) --record || status=1; \
	missed=$$(cat $(SCRIPT_MISSES) 2>/dev/null | xargs || true); \
	if [ -n "$$missed" ]; then \
	    echo "Scripts of $(LEVEL): FAILED $$missed"; status=1; \
	else \
	    echo "Scripts of $(LEVEL): all $(words $(SIGNOFF_SCRIPTS)) passed"; \
	fi; \
	exit $$status

# Every level from one command, side by side. Each level takes its settings
# from flow/LEVEL.mk, never from the caller's environment, and builds in
# build/LEVEL with its log there. Both keep the flow's fixed thread counts,
# so their routing stages can take 16 threads at once. The verdict of each
# level and the scripts that failed are printed at the end. Under make -n
# the logs hold the levels' recipes and are printed too.
SIGNOFF_LEVELS := $(CI_LEVELS)
DRY_RUN         = $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(SIGNOFF_LEVELS)) $(addprefix signoff-level-,$(SIGNOFF_LEVELS)) || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    log=build/$$level/logs/signoff.log; \
	    $(if $(DRY_RUN),echo "---- $$log"; cat $$log;) \
	    verdict=$$(grep -h "^SIGNOFF " $$log 2>/dev/null | tail -1 || true); \
	    scripts=$$(grep -h "^Scripts of $$level: " $$log 2>/dev/null | tail -1 || true); \
	    echo "signoff LEVEL=$$level: $${verdict:-no SIGNOFF line}. $${scripts:-Scripts not run}. Log $$log"; \
	done; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; exit $${status:-0}

signoff-level-%: FORCE
	@mkdir -p build/$*/logs; \
	start=$$(date +%s); \
	if env -u DESIGN_JSON -u BUILD_DIR $(MAKE) --no-print-directory -j1 signoff-level LEVEL=$* BUILD_DIR=build/$* \
	        > build/$*/logs/signoff.log 2>&1; then status=0; else status=1; fi; \
	echo "signoff-level LEVEL=$*: $$(( $$(date +%s) - start )) s, $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	[ $$status = 0 ] || { tail -20 build/$*/logs/signoff.log; exit 1; }

clean:
	rm -rf $(B)

# Checks kept for the next metal-only revision
include eco/eco.mk

# Bench at every size, release 2.1's bench, held-valid and timeout tests
include tests/bench/bench.mk

# The kit's extra DRC rules on the final GDS, outside make signoff
.PHONY: extra-drc
extra-drc: $(B)/final.gds
	signoff run signoff/tsf_extra_drc.toml --only drc -D flow=$(B) --out build/signoff-extra

# The kit's antenna deck with each diode or driver counted only from the
# metal that joins it (flow/scripts/antenna_strict.py), on the final GDS
# with the SRAMs' own wiring and gates, which check_antennas does not see.
# The bad cases are a gate on a Metal4 plate with no diode and with a
# diode that only Metal5 joins, which the check must fail, and the same
# gate with its diode on Metal1, which it must pass.
ANTENNA_STRICT     := build/antenna-strict$(LEVEL_SUFFIX)
ANTENNA_CASES      := build/antenna-cases
ANTENNA_THREADS    := 8
.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(B)/final.gds
	$(PYTHON_EXE) flow/scripts/antenna_strict.py $(B)/final.gds $(DESIGN) $(ANTENNA_STRICT) $(ANTENNA_THREADS)

antenna-strict-bad:
	$(PYTHON_EXE) tests/cases/antenna/make_cases.py $(ANTENNA_CASES)
	@for kind in bare late guarded; do \
	    rc=0; $(PYTHON_EXE) flow/scripts/antenna_strict.py $(ANTENNA_CASES)/$$kind.gds antenna_case $(ANTENNA_CASES)/$$kind 2 > $(ANTENNA_CASES)/$$kind.txt || rc=$$?; \
	    want=1; [ $$kind = guarded ] && want=0; \
	    if [ $$rc -ne $$want ]; then cat $(ANTENNA_CASES)/$$kind.txt; echo "antenna-strict-bad: $$kind exited $$rc, expected $$want"; exit 1; fi; \
	    if [ $$want -eq 1 ] && ! grep -q "Ant.b_Metal4: gate" $(ANTENNA_CASES)/$$kind.txt; then cat $(ANTENNA_CASES)/$$kind.txt; echo "antenna-strict-bad: $$kind has no Metal4 marker"; exit 1; fi; \
	    echo "antenna-strict-bad: $$kind exited $$rc as expected"; \
	done

FORCE:

# --------------------------------------------------------------------------
# Scan shift and four-state reset simulations
# --------------------------------------------------------------------------
.PHONY: scan-shift scan-shift-bad xprop xprop-bad

# Output folders, apart for each level
DFT       := build/dft$(LEVEL_SUFFIX)
XPROP     := build/xprop$(LEVEL_SUFFIX)
SCAN_DB   ?= $(B)/place.odb
SCAN_V    := $(DFT)/$(DESIGN)_scan.v
CUT_CHAIN := 3

# The database and its chain report are copied together, because the flow
# rewrites both whenever the RTL changes.
$(DFT)/place.odb: $(SCAN_DB)
	@mkdir -p $(DFT)
	cp $(SCAN_DB) $@
	cp $(B)/reports/scan_chains.txt $(DFT)/scan_chains.txt

$(SCAN_V): $(DFT)/place.odb tests/scan/write_netlist.tcl
	SCAN_DB=$< SCAN_NETLIST=$@ $(ROUTER) tests/scan/write_netlist.tcl > $(DFT)/write_netlist.log 2>&1 || { tail -20 $(DFT)/write_netlist.log; exit 1; }

# SCAN_UNSCANNED may name a file of registers that join no chain.
SCAN_UNSCANNED ?=

scan-shift: $(SCAN_V)
	tests/scan/run_scan_shift.sh $< $(DFT)/scan_chains.txt $(DFT)/shift $(SCAN_UNSCANNED)

# A netlist with one register of a chain bypassed must fail the shift,
# and for that chain alone. A chain report that leaves out one spare flop
# must fail it too, naming that flop.
scan-shift-bad: $(DFT)/place.odb $(SCAN_V)
	SCAN_DB=$< SCAN_REPORT=$(DFT)/scan_chains.txt SCAN_NETLIST=$(DFT)/$(DESIGN)_scan_cut.v CUT_CHAIN=$(CUT_CHAIN) \
	    $(ROUTER) tests/scan/cut_chain.tcl > $(DFT)/cut_chain.log 2>&1 || { tail -20 $(DFT)/cut_chain.log; exit 1; }
	@if tests/scan/run_scan_shift.sh $(DFT)/$(DESIGN)_scan_cut.v $(DFT)/scan_chains.txt $(DFT)/shift_cut $(SCAN_UNSCANNED) > $(DFT)/shift_cut.log 2>&1; then \
	    echo "scan shift passed a cut chain"; exit 1; \
	fi
	@grep "does not shift" $(DFT)/shift_cut.log
	@if [ "$$(grep -c 'does not shift' $(DFT)/shift_cut.log)" -ne 1 ] || ! grep -q "^FAIL chain $(CUT_CHAIN) does not shift" $(DFT)/shift_cut.log; then \
	    echo "scan shift failed the cut netlist for another reason"; exit 1; \
	fi
	@echo "scan shift failed the cut chain, as it must"
	@spare=$$(awk '/^  spare_[a-z]+_[0-9]+_flop$$/ {print $$1; exit}' $(DFT)/scan_chains.txt); \
	[ -n "$$spare" ] || { echo "no spare flop in $(DFT)/scan_chains.txt"; exit 1; }; \
	awk -v spare=$$spare '/^chain / {header = NR} $$1 == spare {drop = NR; chain = header} {line[NR] = $$0} \
	    END {for (k = 1; k <= NR; k++) if (k != drop) {$$0 = line[k]; if (k == chain) $$6 -= 1; print}}' \
	    $(DFT)/scan_chains.txt > $(DFT)/scan_chains_spare_out.txt; \
	if tests/scan/run_scan_shift.sh $(SCAN_V) $(DFT)/scan_chains_spare_out.txt $(DFT)/shift_spare_out $(SCAN_UNSCANNED) \
	        > $(DFT)/shift_spare_out.log 2>&1; then \
	    echo "scan shift passed a chain report without $$spare"; exit 1; \
	fi; \
	grep -x "FAIL spare flop outside the chains: $$spare" $(DFT)/shift_spare_out.log || { echo "scan shift did not name $$spare"; exit 1; }
	@echo "scan shift named the spare flop left out of the chains, as it must"

xprop:
	tests/xprop/run_xprop.sh $(XPROP)/rtl $(RTL_FILES)

# A copy of the RTL without the reset of cfg_ack must fail.
XPROP_BAD_RTL := $(XPROP)/rtl_no_ack_reset
CFG_PORT_RTL  := $(filter %/tsf_cfg_port.sv,$(RTL_FILES))

xprop-bad:
	@rm -rf $(XPROP_BAD_RTL)
	@mkdir -p $(XPROP_BAD_RTL)
	cp $(RTL_FILES) $(XPROP_BAD_RTL)/
	sed -i "0,/cfg_ack <= 1'b0;/{/cfg_ack <= 1'b0;/d}" $(XPROP_BAD_RTL)/tsf_cfg_port.sv
	@if [ "$$(diff $(CFG_PORT_RTL) $(XPROP_BAD_RTL)/tsf_cfg_port.sv | grep -c '^<')" -ne 1 ]; then \
	    echo "the reset of cfg_ack was not found"; exit 1; \
	fi
	@if tests/xprop/run_xprop.sh $(XPROP)/no_ack_reset $(addprefix $(XPROP_BAD_RTL)/,$(notdir $(RTL_FILES))) > $(XPROP)/no_ack_reset.log 2>&1; then \
	    echo "xprop passed an RTL without the reset of cfg_ack"; exit 1; \
	fi
	@grep -m3 "cfg_ack unknown" $(XPROP)/no_ack_reset.log
	@echo "xprop failed the RTL without the reset of cfg_ack, as it must"

# --------------------------------------------------------------------------
# Bench over many seeds
# --------------------------------------------------------------------------
# The sign-off bench runs each test on one seed.
BENCH_SEEDS := build/bench-seeds
FIRST_SEED  ?= 1
LAST_SEED   ?= 40
BENCH_ARGS  ?= +test=links

.PHONY: bench-seeds bench-seeds-bad

bench-seeds:
	tests/bench/run_seeds.sh $(BENCH_SEEDS)/run $(FIRST_SEED) $(LAST_SEED) $(BENCH_ARGS)

# A test name that the bench does not know must fail every seed.
bench-seeds-bad:
	@mkdir -p $(BENCH_SEEDS)
	@if tests/bench/run_seeds.sh $(BENCH_SEEDS)/bad 1 2 +test=no_such_test > $(BENCH_SEEDS).bad.log 2>&1; then \
	    echo "run_seeds.sh passed an unknown test"; exit 1; \
	fi
	@tail -1 $(BENCH_SEEDS).bad.log
	@echo "run_seeds.sh failed an unknown test, as it must"

# The timeout cases of the links test (design review, W2) build the stall
# of a window's first EOW word and offer the late EOW word around the
# expiry.
.PHONY: bench-timeout bench-links bench-timeout-bad

bench-timeout:
	tests/bench/run_seeds.sh $(BENCH_SEEDS)/timeout 1 40 +test=links +case=timeout

bench-links:
	tests/bench/run_seeds.sh $(BENCH_SEEDS)/links 1 40 +test=links

# The same cases on a copy of the RTL that starts the timeout when the
# first EOW word leaves its skid register, as release 1.1 did, must fail.
SKID_START := $(BENCH_SEEDS)/skid_start

bench-timeout-bad:
	rm -rf $(SKID_START) && mkdir -p $(SKID_START)
	for file in $(RTL_FILES); do mkdir -p $(SKID_START)/$$(dirname $$file) && cp $$file $(SKID_START)/$$file; done
	patch -p1 --forward --batch -d $(SKID_START) < tests/cases/rtl_timeout_at_skid.patch > $(SKID_START)/patch.log
	jq --arg src $(SKID_START) '.files |= map($$src + "/" + .)' $(DESIGN_JSON) > $(SKID_START)/design.json
	@if RTL_JSON=$(SKID_START)/design.json tests/bench/run_seeds.sh $(SKID_START)/run 1 4 \
	        +test=links +case=timeout > $(SKID_START)/run.log 2>&1; then \
	    echo "the timeout cases passed on the RTL that starts the timeout at the skid register"; exit 1; \
	fi
	@grep -h -m2 "^ERROR" $(SKID_START)/run/seed_*.log
	@tail -1 $(SKID_START)/run.log
	@echo "the timeout cases failed on the RTL that starts the timeout at the skid register, as they must"

# A TIMEOUT written while a window waits (specification, section 7.2):
# above and below the running count, and from 0 during a wait.
TIMEOUT_WRITE       := build/timeout-write
TIMEOUT_WRITE_BENCH := tests/timeout/bench.json
TIMEOUT_AT_OR_ABOVE := $(TIMEOUT_WRITE)/at_or_above

.PHONY: bench-timeout-write bench-timeout-write-bad

bench-timeout-write:
	DESIGN_JSON=$(TIMEOUT_WRITE_BENCH) RTL_JSON=$(DESIGN_JSON) tests/bench/run_seeds.sh $(TIMEOUT_WRITE)/run 1 10 +case=all

# A copy of the RTL whose counter expires once the count reaches TIMEOUT,
# rather than when it equals it, must fail the case below the running count.
bench-timeout-write-bad:
	rm -rf $(TIMEOUT_AT_OR_ABOVE) && mkdir -p $(TIMEOUT_AT_OR_ABOVE)
	for file in $(RTL_FILES); do mkdir -p $(TIMEOUT_AT_OR_ABOVE)/$$(dirname $$file) && cp $$file $(TIMEOUT_AT_OR_ABOVE)/$$file; done
	patch -p1 --forward --batch -d $(TIMEOUT_AT_OR_ABOVE) < tests/cases/rtl_timeout_at_or_above.patch > $(TIMEOUT_AT_OR_ABOVE)/patch.log
	jq --arg src $(TIMEOUT_AT_OR_ABOVE) '.files |= map($$src + "/" + .)' $(DESIGN_JSON) > $(TIMEOUT_AT_OR_ABOVE)/design.json
	@if DESIGN_JSON=$(TIMEOUT_WRITE_BENCH) RTL_JSON=$(TIMEOUT_AT_OR_ABOVE)/design.json tests/bench/run_seeds.sh \
	        $(TIMEOUT_AT_OR_ABOVE)/run 1 2 +case=wrap > $(TIMEOUT_AT_OR_ABOVE)/run.log 2>&1; then \
	    echo "the write below the running count passed on the RTL that expires at or above TIMEOUT"; exit 1; \
	fi
	@grep -h -m2 "^ERROR.*TIMEOUT 3000 lowered to 200" $(TIMEOUT_AT_OR_ABOVE)/run/seed_*.log || { tail -3 $(TIMEOUT_AT_OR_ABOVE)/run.log; exit 1; }
	@tail -1 $(TIMEOUT_AT_OR_ABOVE)/run.log
	@echo "the write below the running count failed on the RTL that expires at or above TIMEOUT, as it must"
