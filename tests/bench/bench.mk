# ==========================================================================
# bench.mk
# Bench at every size, release 2.1's bench, held and timeout tests
# ==========================================================================

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------
# Each size builds the bench and the RTL once, in build/bench-N, and runs
# the design file's runs and the edges test. tsf80's design file serves
# 80 wires; the other sizes take design.json with TSF_WIRES.
BENCH_SIZES := 48 56 64 72 80
BENCH_CI    := 48 64 80
WIRES       ?= 64
RELEASE21   := 87b1d0a

size_design = $(if $(filter 80,$(1)),design80.json,design.json)
other_size  = $(if $(filter 80,$(1)),64,80)

.PHONY: bench-size bench-size-bad bench-size-unknown bench-ci bench-sizes

size_known = $(filter $(WIRES),$(BENCH_SIZES))

bench-size: $(if $(size_known),bench-$(WIRES),bench-size-unknown)

bench-size-bad: $(if $(size_known),bench-$(WIRES)-bad,bench-size-unknown)

bench-size-unknown:
	@echo "FAIL WIRES=$(WIRES) is not one of $(BENCH_SIZES)"; exit 1

bench-ci: $(foreach size,$(BENCH_CI),bench-$(size) bench-$(size)-bad)

bench-sizes: $(foreach size,$(BENCH_SIZES),bench-$(size) bench-$(size)-bad) bench-edges-bad

# A test name that the bench does not know must fail, and so must a bench
# whose model has another size than the RTL.
define size_rules
.PHONY: bench-$(1) bench-$(1)-bad

bench-$(1):
	tests/bench/run_bench.sh --wires $(1) --design-runs --run +test=edges build/bench-$(1) $(call size_design,$(1))

bench-$(1)-bad:
	@mkdir -p build/bench-$(1)-bad
	@if tests/bench/run_bench.sh --wires $(1) --run +test=no_such_test build/bench-$(1)-bad/unknown \
	        $(call size_design,$(1)) > build/bench-$(1)-bad/unknown.log 2>&1; then \
	    echo "the bench passed an unknown test at $(1) wires"; exit 1; \
	fi
	@grep -m1 "^FAIL test=no_such_test .*unknown test no_such_test" build/bench-$(1)-bad/unknown.log \
	    || { tail -5 build/bench-$(1)-bad/unknown.log; exit 1; }
	@if tests/bench/run_bench.sh --wires $(1) --model-wires $(call other_size,$(1)) --run +test=edges \
	        build/bench-$(1)-bad/model $(call size_design,$(1)) > build/bench-$(1)-bad/model.log 2>&1; then \
	    echo "the bench passed with a model of $(call other_size,$(1)) wires on the RTL at $(1)"; exit 1; \
	fi
	@grep -m1 "^FAIL test=edges .*ERROR" build/bench-$(1)-bad/model.log || { tail -5 build/bench-$(1)-bad/model.log; exit 1; }
	@echo "the bench failed an unknown test and a model of $(call other_size,$(1)) wires at $(1) wires, as it must"
endef

$(foreach size,$(BENCH_SIZES),$(eval $(call size_rules,$(size))))

# A copy of tsf80's RTL in folder $(1) with patch $(2) applied, and a
# design file of its own. A patch that needs an offset or fuzz stops here.
define patched_rtl
	rm -rf $(1) && mkdir -p $(1)
	for file in $$(jq -r '.files[]' design80.json); do mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file; done
	patch -p1 --forward --batch -d $(1) < $(2) > $(1)/patch.log 2>&1 && ! grep -q "offset\|fuzz" $(1)/patch.log \
	    || { cat $(1)/patch.log; echo "$(2) does not apply cleanly"; exit 1; }
	jq --arg src $(1) '.files |= map($$src + "/" + .)' design80.json > $(1)/design.json
endef

# The edges test in folder $(1) on the copy in $(1)/rtl must fail.
define edges_fail
	@if tests/bench/run_bench.sh --run +test=edges $(1)/run $(1)/rtl/design.json > $(1)/run.log 2>&1; then \
	    echo "the edges test passed the copy in $(1)"; exit 1; \
	fi
	@grep -m1 "^FAIL test=edges .*ERROR" $(1)/run.log || { tail -3 $(1)/run.log; exit 1; }
endef

# Copies of tsf80's RTL with the offset axis of 64 wires, and with bit 4
# of the wire field ignored, must each fail the edges test.
.PHONY: bench-edges-bad

bench-edges-bad:
	rm -rf build/bench-edges-bad
	$(call patched_rtl,build/bench-edges-bad/axis/rtl,tests/cases/rtl_axis_of_64_wires.patch)
	$(call edges_fail,build/bench-edges-bad/axis)
	$(call patched_rtl,build/bench-edges-bad/wire/rtl,tests/cases/rtl_wire_bit4_ignored.patch)
	$(call edges_fail,build/bench-edges-bad/wire)
	@echo "the edges test failed the axis of 64 wires and the wire field without bit 4 at 80 wires, as it must"

# --------------------------------------------------------------------------
# Release 2.1's bench on the current RTL
# --------------------------------------------------------------------------
# Its bench, model and runs are taken from its commit, so that the new
# RTL at 64 wires is held to release 2.1's function.
RELEASE21_BENCH := build/release21

define release_commit
	@git cat-file -e $(RELEASE21)^{commit} 2> /dev/null \
	    || { echo "FAIL commit $(RELEASE21) of release 2.1 is not in this repository"; exit 1; }
endef

.PHONY: bench-release21

bench-release21:
	$(release_commit)
	rm -rf $(RELEASE21_BENCH)/src && mkdir -p $(RELEASE21_BENCH)/src
	git show $(RELEASE21):tb/tsf_tb.sv > $(RELEASE21_BENCH)/src/tsf_tb.sv
	git show $(RELEASE21):model/tsf_model_pkg.sv > $(RELEASE21_BENCH)/src/tsf_model_pkg.sv
	git show $(RELEASE21):design.json > $(RELEASE21_BENCH)/src/design.json
	tests/bench/run_bench.sh --wires 64 --bench $(RELEASE21_BENCH)/src/tsf_model_pkg.sv \
	    --bench $(RELEASE21_BENCH)/src/tsf_tb.sv --runs-from $(RELEASE21_BENCH)/src/design.json \
	    $(RELEASE21_BENCH)/run design.json

# Power figures compare only while every run at 64 wires drives what
# release 2.1's bench drove. Both benches run with a monitor that hashes
# every pin that the bench drives and the design returns, and every line
# that they print must agree. Two different runs must fail the comparison.
IDENTITY        := build/bench-64-identity
IDENTITY_DESIGN ?= design.json

.PHONY: bench-64-identity bench-64-identity-bad

bench-64-identity:
	$(release_commit)
	rm -rf $(IDENTITY) && mkdir -p $(IDENTITY)/src
	git show $(RELEASE21):tb/tsf_tb.sv > $(IDENTITY)/src/tsf_tb.sv
	git show $(RELEASE21):model/tsf_model_pkg.sv > $(IDENTITY)/src/tsf_model_pkg.sv
	git show $(RELEASE21):design.json > $(IDENTITY)/src/design.json
	tests/bench/run_bench.sh --wires 64 --bench $(IDENTITY)/src/tsf_model_pkg.sv --bench $(IDENTITY)/src/tsf_tb.sv \
	    --runs-from $(IDENTITY)/src/design.json --extra tests/bench/stimulus_trace.sv $(IDENTITY)/release21 $(IDENTITY_DESIGN)
	tests/bench/run_bench.sh --wires 64 --runs-from $(IDENTITY)/src/design.json --extra tests/bench/stimulus_trace.sv \
	    $(IDENTITY)/current $(IDENTITY_DESIGN)
	tests/bench/compare_runs.sh $(IDENTITY)/release21 $(IDENTITY)/current
	$(identity_bad)

bench-64-identity-bad:
	@[ -s $(IDENTITY)/current/run_2.log ] || { echo "no runs in $(IDENTITY)/current, which make bench-64-identity makes"; exit 1; }
	$(identity_bad)

define identity_bad
	rm -rf $(IDENTITY)/swapped && mkdir -p $(IDENTITY)/swapped
	cp $(IDENTITY)/current/run_*.log $(IDENTITY)/swapped/
	cp $(IDENTITY)/current/run_2.log $(IDENTITY)/swapped/run_1.log
	@if tests/bench/compare_runs.sh $(IDENTITY)/release21 $(IDENTITY)/swapped > $(IDENTITY)/swapped.log 2>&1; then \
	    echo "the comparison passed two different runs"; exit 1; \
	fi
	@grep -m1 "^FAIL run_1.log" $(IDENTITY)/swapped.log || { tail -3 $(IDENTITY)/swapped.log; exit 1; }
	@echo "the comparison failed two different runs, as it must"
endef

# Release 2.0's RTL, which release 2.1 patched, from the same commit into
# folder $(1) with a design file of its own
define release_rtl
	$(release_commit)
	rm -rf $(1) && mkdir -p $(1)
	git show $(RELEASE21):design.json > $(1)/release.json
	for file in $$(jq -r '.files[]' $(1)/release.json); do \
	    mkdir -p $(1)/$$(dirname $$file) && git show $(RELEASE21):$$file > $(1)/$$file; \
	done
	jq --arg src $(1) '.files |= map($$src + "/" + .)' $(1)/release.json > $(1)/design.json
endef

# --------------------------------------------------------------------------
# Held-valid test
# --------------------------------------------------------------------------
# The link gate enables must be low where no wake condition holds, on the
# RTL at each level's size. Release 2.0's RTL, whose gates open on valid
# alone, must fail on the gate enables and on nothing else, and so must a
# copy of the RTL at 80 wires with the gate enable taken back to valid.
.PHONY: held-64 held-80 held-64-bad held-80-bad

held-64:
	tests/held/run_held.sh rtl build/held-64 design.json

held-80:
	tests/held/run_held.sh rtl build/held-80 design80.json

# The held-valid test in folder $(1) on design file $(2) must fail on the
# gate enables alone.
define held_fails
	@if tests/held/run_held.sh rtl $(1)/run $(2) > $(1)/run.log 2>&1; then \
	    echo "the held-valid test passed link gates that open on valid alone"; exit 1; \
	fi
	@grep "gate enable high in" $(1)/run.log || { tail -20 $(1)/run.log; exit 1; }
	@if grep "^ERROR" $(1)/run.log | grep -v "gate enable"; then \
	    echo "the held-valid test failed for another reason too"; exit 1; \
	fi
endef

held-64-bad:
	rm -rf build/held-64-bad
	$(call release_rtl,build/held-64-bad/rtl)
	$(call held_fails,build/held-64-bad,build/held-64-bad/rtl/design.json)
	@echo "the held-valid test failed release 2.0's RTL, as it must"

held-80-bad:
	rm -rf build/held-80-bad
	$(call patched_rtl,build/held-80-bad/rtl,tests/cases/rtl_link_gate_valid_alone.patch)
	$(call held_fails,build/held-80-bad,build/held-80-bad/rtl/design.json)
	@echo "the held-valid test failed the RTL at 80 wires whose link gates open on valid alone, as it must"

# --------------------------------------------------------------------------
# TIMEOUT written while a window waits
# --------------------------------------------------------------------------
# Every case over seeds 1 to 10 (specification, section 7.2). A TIMEOUT
# written while 0 expires two cycles early on release 2.0's RTL, and on a
# copy of the RTL at 80 wires whose counter starts at the write, so each
# must fail the cases zero_first and zero_during, and those alone.
TIMEOUT_BENCH := tests/timeout/bench.json
TIMEOUT_SEEDS := 1 10

.PHONY: timeout-write-64 timeout-write-80 timeout-write-64-bad timeout-write-80-bad

timeout-write-64:
	DESIGN_JSON=$(TIMEOUT_BENCH) RTL_JSON=design.json tests/bench/run_seeds.sh build/timeout-write-64 $(TIMEOUT_SEEDS) +case=all

timeout-write-80:
	DESIGN_JSON=$(TIMEOUT_BENCH) RTL_JSON=design80.json tests/bench/run_seeds.sh build/timeout-write-80 $(TIMEOUT_SEEDS) +case=all

# The test in folder $(1) on design file $(2) must fail the writes while 0
# alone.
define timeout_fails
	@if DESIGN_JSON=$(TIMEOUT_BENCH) RTL_JSON=$(2) tests/bench/run_seeds.sh $(1)/run 1 2 +case=all > $(1)/run.log 2>&1; then \
	    echo "the timeout-write test passed a TIMEOUT written while 0 that expires early"; exit 1; \
	fi
	@cat $(1)/run/seed_*.log | grep "^ERROR" > $(1)/errors.log || true
	@grep -m2 "TIMEOUT 0 at the first EOW" $(1)/errors.log || { tail -3 $(1)/run.log; exit 1; }
	@grep -m2 "TIMEOUT 600, 0 at count" $(1)/errors.log || { tail -3 $(1)/run.log; exit 1; }
	@if grep -v "TIMEOUT 0 at the first EOW\|TIMEOUT 600, 0 at count" $(1)/errors.log; then \
	    echo "the timeout-write test failed in another case too"; exit 1; \
	fi
endef

timeout-write-64-bad:
	rm -rf build/timeout-write-64-bad
	$(call release_rtl,build/timeout-write-64-bad/rtl)
	$(call timeout_fails,build/timeout-write-64-bad,build/timeout-write-64-bad/rtl/design.json)
	@echo "the timeout-write test failed release 2.0's RTL on a TIMEOUT written while 0, as it must"

timeout-write-80-bad:
	rm -rf build/timeout-write-80-bad
	$(call patched_rtl,build/timeout-write-80-bad/rtl,tests/cases/rtl_timeout_write_unarmed.patch)
	$(call timeout_fails,build/timeout-write-80-bad,build/timeout-write-80-bad/rtl/design.json)
	@echo "the timeout-write test failed the RTL at 80 wires whose count starts at the write, as it must"
