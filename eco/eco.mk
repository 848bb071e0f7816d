# ==========================================================================
# eco.mk
# Release 1.2: the timeout-start change as a functional ECO on the
# routed database of release 1.1
# ==========================================================================
# The RTL, bench and model of release 1.1 stay as they are. The patches in
# eco/ are applied to a copy under $(E)/src, which has a design file of its
# own, and the ECO stage starts from release 1.1's final database.

E          := build/eco
ELOGS      := $(E)/logs
ECO_SRC    := $(E)/src
ECO_JSON   := $(E)/design.json
ECO_PATCH  := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL_FILES) $(shell jq -r '.bench.files[]' $(DESIGN_JSON) 2>/dev/null)

.PHONY: eco-src eco-synth eco-stage eco-signoff eco-function-check

# --------------------------------------------------------------------------
# Patched copy of the sources
# --------------------------------------------------------------------------
# Every file that the design file names is copied with its folder, the
# patches are applied with patch -p1, and the design file is rewritten to
# name the copies. A patch that does not apply cleanly stops here.
$(E)/src.sum: FORCE
	$(call stamp,$(ECO_COPIED) $(DESIGN_JSON) $(ECO_PATCH) eco/eco.mk,)

eco-src: $(ECO_JSON)
$(ECO_JSON): $(E)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ELOGS)
	for file in $(ECO_COPIED); do mkdir -p $(ECO_SRC)/$$(dirname $$file) && cp $$file $(ECO_SRC)/$$file; done
	for patch in $(ECO_PATCH); do \
	    patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ELOGS)/patch.log 2>&1 \
	        || { cat $(ELOGS)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	    ! grep -q "offset\|fuzz" $(ELOGS)/patch.log || { cat $(ELOGS)/patch.log; echo "$$patch applies only with offset or fuzz"; exit 1; }; \
	done
	jq --arg src $(ECO_SRC) '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) | .model = $$src + "/" + .model' \
	    $(DESIGN_JSON) > $@.new && mv $@.new $@

# --------------------------------------------------------------------------
# Synthesis of the patched copy
# --------------------------------------------------------------------------
# Release 1.1's synthesis script, with the copy's design file and a build
# folder of its own.
ECO_RTL = $(shell jq -r '.files[]' $(ECO_JSON) 2>/dev/null)

$(E)/synth.sum: $(ECO_JSON) FORCE
	$(call stamp,$(ECO_RTL) $(ECO_JSON) flow/scripts/synth.tcl flow/scripts/abc.script,$(SYNTH_LIB) $(MACRO_SLOW) $(DONT_USE) $(CLOCK_GATE_MIN))

eco-synth: $(E)/synth.v
$(E)/synth.v: $(E)/synth.sum
	BUILD_DIR=$(E) DESIGN_JSON=$(ECO_JSON) $(YOSYS) -c flow/scripts/synth.tcl > $(ELOGS)/synth.log 2>&1 || { tail -20 $(ELOGS)/synth.log; exit 1; }
	@grep -A6 "^cells, all" $(ELOGS)/synth.log

# --------------------------------------------------------------------------
# ECO stage on release 1.1's final database
# --------------------------------------------------------------------------
# The cones of the registers that eco/endpoints.txt names are copied from
# the patched synthesis, the gates that no longer drive anything are
# removed, and only the changed nets are routed again.
ECO_DELAY_CELL := sg13g2_dlygate4sd3_1
# A start net read from farther than this (um) is read through a new buffer.
ECO_TAP_DISTANCE := 50
ECO_TAP_BUFFER   := sg13g2_buf_2
ECO_SCRIPTS    := eco/scripts/eco_patch.tcl eco/scripts/eco_procs.tcl flow/scripts/eco_common.tcl $(LOADER)
ECO_ENV         = BUILD_DIR=$(E) ECO_START=$(B) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_TAP_DISTANCE=$(ECO_TAP_DISTANCE) ECO_TAP_BUFFER=$(ECO_TAP_BUFFER)

$(E)/cones.tcl: $(E)/synth.v eco/endpoints.txt eco/scripts/cone_extract.py eco/scripts/cone_diff.py
	cd eco/scripts && python3 cone_extract.py ../../$(E)/synth.v ../endpoints.txt ../../$@.new
	mv $@.new $@

$(E)/eco.sum: $(B)/final.gds $(E)/cones.tcl FORCE
	$(call stamp,$(B)/final.odb $(E)/cones.tcl $(ECO_SCRIPTS) $(SDC_FILES),$(ECO_DELAY_CELL) $(ECO_TAP_DISTANCE) $(ECO_TAP_BUFFER) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE) $(FILL_CELLS) $(ANTENNA_DIODE) $(ANTENNA_ROUTES) $(ROUTE_THREADS) $(FLOW_THREADS))

eco-stage: $(E)/eco.odb
$(E)/eco.odb: $(E)/eco.sum
	@mkdir -p $(ELOGS)
	$(ECO_ENV) $(STAGE) eco/scripts/eco_patch.tcl > $(ELOGS)/patch_stage.log 2>&1 || { tail -20 $(ELOGS)/patch_stage.log; exit 1; }
	@grep "^Functional ECO:" $(ELOGS)/patch_stage.log

# --------------------------------------------------------------------------
# Final stage of the ECO
# --------------------------------------------------------------------------
# Release 1.1's final stage writes the views, the extraction and the GDS.
$(E)/final.sum: $(E)/eco.odb FORCE
	$(call stamp,$(E)/eco.odb flow/scripts/final.tcl flow/scripts/merge_gds.py $(SDC_FILES) $(LOADER),$(KIT_GDS) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE))

eco-final: $(E)/final.gds
$(E)/final.gds: $(E)/final.sum
	BUILD_DIR=$(E) $(STAGE) flow/scripts/final.tcl > $(ELOGS)/final.log 2>&1 || { tail -20 $(ELOGS)/final.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/merge_gds.py $(E)/final.def $@ $(KIT_GDS) > $(ELOGS)/merge_gds.log 2>&1 || { tail -20 $(ELOGS)/merge_gds.log; exit 1; }
	@grep -A4 "^worst slack max" $(ELOGS)/final.log

# --------------------------------------------------------------------------
# Own scripts on the ECO's database
# --------------------------------------------------------------------------
# The scan chains are release 1.1's: the new registers join none.
ECO_SCRIPTS_RUN := eco-clock-report eco-scan-shift eco-xprop eco-power-report

.PHONY: eco-clock-report eco-scan-shift eco-xprop eco-power-report eco-scripts

eco-clock-report: $(E)/final.gds
	for corner in slow typical fast; do \
	    BUILD_DIR=$(E) CLOCK_DB=$(E)/final.odb CLOCK_SPEF=$(E)/final_%s.spef CLOCK_CORNER=$$corner \
	        $(ROUTER) flow/scripts/clock_report.tcl > $(ELOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	    tail -1 $(ELOGS)/clock_report_$$corner.log; \
	done; exit $${status:-0}

# The five new registers join no chain (eco/unscanned.txt). Without that
# list the shift must fail on the register count.
eco-scan-shift: $(E)/final.gds
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_DB=$(E)/final.odb DFT=build/dft-eco SCAN_UNSCANNED=eco/unscanned.txt
	@if tests/scan/run_scan_shift.sh build/dft-eco/tsf_scan.v build/dft-eco/scan_chains.txt build/dft-eco/shift_unlisted \
	        > build/dft-eco/shift_unlisted.log 2>&1; then \
	    echo "scan shift passed the ECO netlist without its list of unscanned registers"; exit 1; \
	fi
	@grep "^FAIL the netlist holds" build/dft-eco/shift_unlisted.log
	@echo "scan shift failed the ECO netlist without its list of unscanned registers, as it must"

eco-xprop: $(ECO_JSON)
	tests/xprop/run_xprop.sh build/xprop-eco/rtl $(ECO_RTL)

eco-power-report: $(E)/final.gds
	DESIGN_JSON=$(ECO_JSON) tests/power/run_power.sh $(E)/final.v $(E)/final.spef build/power-eco

eco-scripts:
	status=0; \
	for target in $(ECO_SCRIPTS_RUN); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

eco-signoff: $(E)/final.gds
	status=0; \
	$(MAKE) --no-print-directory eco-scripts || status=1; \
	signoff run signoff/tsf_eco.toml --record || status=1; \
	exit $$status

# Function check of the patched copy, for CI
eco-function-check: eco-synth
	signoff run signoff/tsf_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco-function

# --------------------------------------------------------------------------
# Bench of the patched copy over many seeds
# --------------------------------------------------------------------------
# The timeout cases build the stall of the first EOW word of a window and
# offer the late EOW word around the expiry (design review, W2).
.PHONY: bench-timeout bench-links bench-timeout-frozen

bench-timeout: $(ECO_JSON)
	DESIGN_JSON=$(ECO_JSON) tests/bench/run_seeds.sh $(BENCH_SEEDS)/timeout 1 40 +test=links +case=timeout

bench-links: $(ECO_JSON)
	DESIGN_JSON=$(ECO_JSON) tests/bench/run_seeds.sh $(BENCH_SEEDS)/links 1 40 +test=links

# The patched bench on release 1.1's RTL must fail the timeout cases.
bench-timeout-frozen: $(ECO_JSON)
	@mkdir -p $(BENCH_SEEDS)
	@if DESIGN_JSON=$(ECO_JSON) RTL_JSON=$(DESIGN_JSON) tests/bench/run_seeds.sh $(BENCH_SEEDS)/frozen 1 4 \
	        +test=links +case=timeout > $(BENCH_SEEDS)/frozen.log 2>&1; then \
	    echo "the timeout cases passed on release 1.1's RTL"; exit 1; \
	fi
	@grep -h -m2 "^ERROR" $(BENCH_SEEDS)/frozen/seed_*.log
	@tail -1 $(BENCH_SEEDS)/frozen.log
	@echo "the timeout cases failed on release 1.1's RTL, as they must"

# --------------------------------------------------------------------------
# Hand-off, picture and the kit's extra rules on the ECO's database
# --------------------------------------------------------------------------
.PHONY: eco-handoff eco-picture eco-cells eco-extra-drc

eco-handoff: $(E)/final.gds
	$(MAKE) --no-print-directory handoff handoff-check BUILD_DIR=$(E)

eco-cells: $(E)/final.gds
	python3 eco/scripts/eco_cells.py $(B)/final.def $(E)/final.def $(E)/added_cells.txt

# The picture marks every cell that the ECO added.
eco-picture: eco-cells
	PICTURE_GDS=$(E)/final.gds PICTURE_DEF=$(E)/final.def PICTURE_TAPS="$(TAPS)" PICTURE=runs/tsf_layout.png \
	    PICTURE_MARK=$(E)/added_cells.txt PICTURE_MARK_LABEL="release 1.2 ECO cells" QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) flow/scripts/picture.py > $(ELOGS)/picture.log 2>&1 || { tail -20 $(ELOGS)/picture.log; exit 1; }
	@tail -1 $(ELOGS)/picture.log

eco-extra-drc: $(E)/final.gds
	signoff run signoff/tsf_extra_drc.toml --only drc -D flow=$(E) --out build/signoff-extra-eco
