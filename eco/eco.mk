# ==========================================================================
# eco.mk
# Release 2.1: metal-only link gate ECO on release 2.0
# ==========================================================================
# Release 2.0's RTL, scripts and sign-off configuration stay as they are,
# so that make rebuilds its final database. The patches in eco/ are
# applied to a copy under $(E)/src with a design file of its own, and the
# ECO stage edits release 2.0's final database with spare cells only.

E          := build/eco
ELOGS      := $(E)/logs
ECO_SRC    := $(E)/src
ECO_JSON   := $(E)/design.json
ECO_PATCH  := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL_FILES) $(shell jq -r '.bench.files[]' $(DESIGN_JSON) 2>/dev/null)

.PHONY: eco-src eco-synth eco-stage eco-final eco-signoff eco-scripts eco-function-check

# --------------------------------------------------------------------------
# Patched copy of the sources
# --------------------------------------------------------------------------
# A patch that does not apply cleanly, or only with offset or fuzz, stops
# here.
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
# Release 2.0's synthesis script with the copy's design file. Sign-off's
# equivalence check compares the ECO's netlist with this one.
ECO_RTL = $(shell jq -r '.files[]' $(ECO_JSON) 2>/dev/null)

$(E)/synth.sum: $(ECO_JSON) FORCE
	$(call stamp,$(ECO_RTL) $(ECO_JSON) flow/scripts/synth.tcl flow/scripts/abc.script,$(SYNTH_LIB) $(MACRO_SLOW) $(DONT_USE) $(CLOCK_GATE_MIN))

eco-synth: $(E)/synth.v
$(E)/synth.v: $(E)/synth.sum
	BUILD_DIR=$(E) DESIGN_JSON=$(ECO_JSON) $(YOSYS) -c flow/scripts/synth.tcl > $(ELOGS)/synth.log 2>&1 || { tail -20 $(ELOGS)/synth.log; exit 1; }
	@grep -A6 "^cells, all" $(ELOGS)/synth.log

# --------------------------------------------------------------------------
# ECO stage on release 2.0's final database
# --------------------------------------------------------------------------
ECO_SCRIPTS := eco/scripts/link_gate_eco.tcl eco/scripts/spare_procs.tcl $(LOADER)

$(E)/eco.sum: $(B)/final.gds FORCE
	$(call stamp,$(B)/final.odb $(ECO_SCRIPTS) $(SDC_FILES),$(SLOW_CAP_SCALE) $(FAST_CAP_SCALE) $(ANTENNA_ROUTES) $(ROUTE_THREADS) $(FLOW_THREADS))

eco-stage: $(E)/eco.odb
$(E)/eco.odb: $(E)/eco.sum
	@mkdir -p $(ELOGS)
	BUILD_DIR=$(E) ECO_START=$(B) $(STAGE) eco/scripts/link_gate_eco.tcl > $(ELOGS)/eco.log 2>&1 || { tail -20 $(ELOGS)/eco.log; exit 1; }
	@grep "^Metal-only ECO:\|^Detailed route violations\|^Antenna violations" $(ELOGS)/eco.log

# --------------------------------------------------------------------------
# Final stage of the ECO
# --------------------------------------------------------------------------
# Release 2.0's final stage writes the views, the extraction and the GDS.
$(E)/final.sum: $(E)/eco.odb FORCE
	$(call stamp,$(E)/eco.odb flow/scripts/final.tcl flow/scripts/merge_gds.py $(SDC_FILES) $(LOADER),$(KIT_GDS) $(SLOW_CAP_SCALE) $(FAST_CAP_SCALE))

eco-final: $(E)/final.gds
$(E)/final.gds: $(E)/final.sum
	BUILD_DIR=$(E) $(STAGE) flow/scripts/final.tcl > $(ELOGS)/final.log 2>&1 || { tail -20 $(ELOGS)/final.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/merge_gds.py $(E)/final.def $@ $(KIT_GDS) > $(ELOGS)/merge_gds.log 2>&1 || { tail -20 $(ELOGS)/merge_gds.log; exit 1; }
	@grep -A4 "^worst slack max" $(ELOGS)/final.log

# --------------------------------------------------------------------------
# Layers that differ from release 2.0
# --------------------------------------------------------------------------
# The masks of a metal-only revision: only these layers may differ.
ECO_METAL  := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
KIT_LAYERS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
COMPARE     = $(PYTHON_EXE) tests/eco/compare_layers.py --layers $(KIT_LAYERS) --metal "$(ECO_METAL)"

.PHONY: eco-layers eco-layers-bad

eco-layers: $(E)/final.gds eco-layers-bad
	$(COMPARE) --report $(E)/layers.txt $(B)/final.gds $(E)/final.gds

# A copy of the ECO's GDS with one Activ shape added must fail.
eco-layers-bad: $(E)/final.gds
	$(PYTHON_EXE) tests/eco/break_gds.py $(E)/final.gds $(E)/broken.gds
	@if $(COMPARE) --report $(E)/layers_broken.txt $(B)/final.gds $(E)/broken.gds > $(ELOGS)/layers_broken.log 2>&1; then \
	    echo "the layer comparison passed a GDS with a changed base layer"; exit 1; \
	fi
	@grep -m1 "^FAIL 1 base layers differ: Activ.drawing$$" $(ELOGS)/layers_broken.log || { cat $(ELOGS)/layers_broken.log; exit 1; }
	@echo "the layer comparison failed the GDS with a changed base layer, as it must"

# --------------------------------------------------------------------------
# Own scripts on the ECO's database
# --------------------------------------------------------------------------
# The scan chains are release 2.0's, since no register changes.
POWER_ECO := build/power-eco
DFT_ECO   := build/dft-eco
ECO_SCRIPTS_RUN := eco-clock-report eco-scan-shift eco-xprop eco-power-report eco-layers held-eco held-netlist-bad

.PHONY: eco-clock-report eco-scan-shift eco-xprop eco-power-report eco-power-bad

eco-clock-report: $(E)/final.gds
	for corner in slow typical fast; do \
	    BUILD_DIR=$(E) CLOCK_DB=$(E)/final.odb CLOCK_SPEF=$(E)/final_%s.spef CLOCK_CORNER=$$corner \
	        $(ROUTER) flow/scripts/clock_report.tcl > $(ELOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	    tail -1 $(ELOGS)/clock_report_$$corner.log; \
	done; exit $${status:-0}

eco-scan-shift: $(E)/final.gds
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_DB=$(E)/final.odb DFT=$(DFT_ECO)

eco-xprop: $(ECO_JSON)
	tests/xprop/run_xprop.sh build/xprop-eco/rtl $(ECO_RTL)

# Release 2.0's power report (make power-report) is the start of the
# comparison. A copy of the ECO's report with the idle power raised by
# 0.02 mW must fail it.
ECO_POWER_MARGIN := 0.01

eco-power-report: $(E)/final.gds
	DESIGN_JSON=$(ECO_JSON) tests/power/run_power.sh $(E)/final.v $(E)/final.spef $(POWER_ECO)
	tests/power/breakdown.py $(POWER_ECO) $(E)/final.v $(TYP_LIB) $(POWER_ECO)/power_breakdown.txt
	python3 tests/eco/compare_power.py $(POWER)/power_report.txt $(POWER_ECO)/power_report.txt $(ECO_POWER_MARGIN)
	$(MAKE) --no-print-directory eco-power-bad

eco-power-bad:
	awk '/ idle standard-cell power [0-9.]+ mW / {for (k = 1; k <= NF; k++) if ($$(k + 1) == "mW" && $$k ~ /^[0-9.]+$$/) {$$k = sprintf("%.4f", $$k + 0.02); break}} {print}' \
	    $(POWER_ECO)/power_report.txt > $(POWER_ECO)/power_report_raised.txt
	@if python3 tests/eco/compare_power.py $(POWER)/power_report.txt $(POWER_ECO)/power_report_raised.txt $(ECO_POWER_MARGIN) \
	        > $(POWER_ECO)/compare_raised.log 2>&1; then \
	    echo "the power comparison passed a report with the idle power raised"; exit 1; \
	fi
	@grep -m1 "^FAIL idle standard-cell power rose" $(POWER_ECO)/compare_raised.log || { cat $(POWER_ECO)/compare_raised.log; exit 1; }
	@echo "the power comparison failed the raised report, as it must"

eco-scripts:
	status=0; \
	for target in $(ECO_SCRIPTS_RUN); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

eco-signoff: $(E)/final.gds $(E)/synth.v
	status=0; \
	$(MAKE) --no-print-directory eco-scripts || status=1; \
	signoff run signoff/tsf_eco.toml --record || status=1; \
	exit $$status

# Function check of the patched copy, for CI
eco-function-check: $(ECO_JSON)
	signoff run signoff/tsf_eco.toml --only lock,design,bench --out build/signoff-eco-function

# --------------------------------------------------------------------------
# Hand-off and the kit's extra rules on the ECO's database
# --------------------------------------------------------------------------
.PHONY: eco-handoff eco-extra-drc

eco-handoff: $(E)/final.gds
	$(MAKE) --no-print-directory handoff handoff-check BUILD_DIR=$(E)

eco-extra-drc: $(E)/final.gds
	signoff run signoff/tsf_extra_drc.toml --only drc -D flow=$(E) --out build/signoff-extra-eco

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
# The spares that the ECO uses are marked and every net whose wiring
# differs from release 2.0's is drawn.
.PHONY: eco-picture

eco-picture: $(E)/final.gds flow/scripts/picture.py
	python3 eco/scripts/rerouted_nets.py $(B)/final.def $(E)/final.def $(E)/rerouted_nets.txt
	PICTURE_GDS=$(E)/final.gds PICTURE_DEF=$(E)/final.def PICTURE_TAPS="$(TAPS)" PICTURE=runs/tsf_layout.png \
	    PICTURE_MARK=$(E)/spares_used.txt PICTURE_MARK_LABEL="spares used by the ECO" \
	    PICTURE_NETS=$(E)/rerouted_nets.txt PICTURE_NETS_LABEL="rerouted nets" QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) flow/scripts/picture.py > $(ELOGS)/picture.log 2>&1 || { tail -20 $(ELOGS)/picture.log; exit 1; }
	@tail -1 $(ELOGS)/picture.log

# --------------------------------------------------------------------------
# Held-valid test
# --------------------------------------------------------------------------
# Senders hold valid against a low ready. The patched copy, its synthesis
# and the ECO's final netlist must pass, and release 2.0's RTL and final
# netlist must fail on the gate enables alone.
HELD := build/held

.PHONY: held-rtl held-synth held-eco held-rtl-bad held-netlist-bad held-power

held-rtl: $(ECO_JSON)
	tests/held/run_held.sh rtl $(HELD)/rtl $(ECO_JSON)

held-synth: $(E)/synth.v
	tests/held/run_held.sh netlist $(HELD)/synth $(E)/synth.v

held-eco: $(E)/final.gds
	tests/held/run_held.sh netlist $(HELD)/eco $(E)/final.v

held-rtl-bad:
	@mkdir -p $(HELD)
	@if tests/held/run_held.sh rtl $(HELD)/rtl-release $(DESIGN_JSON) > $(HELD)/rtl-release.log 2>&1; then \
	    echo "the held-valid test passed release 2.0's RTL, whose link gates open on valid alone"; exit 1; \
	fi
	@grep "gate enable high in" $(HELD)/rtl-release.log || { tail -20 $(HELD)/rtl-release.log; exit 1; }
	@if grep "^ERROR" $(HELD)/rtl-release.log | grep -v "gate enable"; then echo "the held-valid test failed for another reason too"; exit 1; fi
	@echo "the held-valid test failed release 2.0's RTL, as it must"

held-netlist-bad: $(B)/final.gds
	@mkdir -p $(HELD)
	@if tests/held/run_held.sh netlist $(HELD)/netlist-release $(B)/final.v > $(HELD)/netlist-release.log 2>&1; then \
	    echo "the held-valid test passed release 2.0's final netlist, whose link gates open on valid alone"; exit 1; \
	fi
	@grep "gate enable high in" $(HELD)/netlist-release.log || { tail -20 $(HELD)/netlist-release.log; exit 1; }
	@if grep "^ERROR" $(HELD)/netlist-release.log | grep -v "gate enable"; then echo "the held-valid test failed for another reason too"; exit 1; fi
	@echo "the held-valid test failed release 2.0's final netlist, as it must"

# Power of the held-valid run on release 2.0's final database and on the
# ECO's, with the link gates' branches
held-power: $(E)/final.gds
	tests/eco/held_power.sh $(B)/final.v $(B)/final.spef $(HELD)/power-release
	tests/eco/held_power.sh $(E)/final.v $(E)/final.spef $(HELD)/power-eco
