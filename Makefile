# Sagarmatha-CABAC array

include tools/tools.mk

PYTHON ?= python3
LEVELS := row_encoder stream_writer cabac_array
THREADS ?= 4
export PYTHONPATH := $(CURDIR)/model

.PHONY: layout-900 check-early-900 signoff-900 spares-900
.PHONY: layout-compact check-early-compact signoff-compact spares-compact
.PHONY: all test ci-first ci-second ci-flow-lane model-test cases designs bench mix-sweep check-early check-function check-selftest ci-flow signoff layout views layout-b handoff \
    c-source layout-c check-function-c bench-c signoff-c d-source layout-d check-function-d bench-d signoff-d unit unit-top

all: test

# What CI runs, through .ci/run
# Every job gets all the threads, and the machine shares them. The top's
# function checks take the longest, so they run at full priority, and the
# rest run beside them at a lower one and take the threads that the top
# leaves idle.
test:
	$(MAKE) --no-print-directory -j2 --output-sync=line ci-first ci-second

ci-first: check-function-cabac_array

ci-second:
	$(MAKE) --no-print-directory c-source d-source
	nice -n 10 $(MAKE) --no-print-directory -j3 --output-sync=line \
	    ci-flow-lane check-function-row_encoder check-function-stream_writer bench-d

ci-flow-lane:
	$(MAKE) --no-print-directory model-test ci-flow equiv-row_encoder check-early check-early-900 check-early-compact

# Reference model and floorplan check self-tests
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py tests/flow

# Expected results of the testbench
cases:
	$(PYTHON) tests/gen_cases.py

# Design descriptions for sign-off
designs:
	$(PYTHON) designs/gen_designs.py

# Testbench on the RTL, every run, in both simulators
bench:
	tb/run_bench.sh

# Throughput of 20 random regions of each mix with longer bypass runs, in
# Verilator, four at a time
mix-sweep:
	$(PYTHON) tests/mix_sweep.py --jobs $(THREADS)

# Sign-off function checks of every level, with mutants and coverage
.PHONY: $(addprefix check-function-,$(LEVELS))
check-function: $(addprefix check-function-,$(LEVELS))
$(addprefix check-function-,$(LEVELS)): check-function-%:
	@echo "== $*: lock, design, bench, mutants, coverage"
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/$*.function

# Patched copy of the project for the C stepping, under build/c/src
c-source:
	eco/make_copy.sh c build/c/src

# Reference model and testbench of the C stepping, on the patched copy
bench-c: c-source
	@echo "== C stepping: model and bench on the patched copy"
	cd build/c/src && $(PYTHON) -m pytest -q tests/test_model.py
	signoff run signoff/row_encoder_c.toml --only bench -j $(THREADS) --out build/signoff/row_encoder_c.bench

# Patched copy of the project for the D stepping, under build/d/src
d-source:
	eco/make_copy.sh d build/d/src

# Model, bench and the directed register cases of the D stepping, and the
# bench's clear in a stream of discards on the D and the C RTL
bench-d: d-source c-source
	@echo "== D stepping: model, bench and register cases on the patched copy"
	cd build/d/src && $(PYTHON) -m pytest -q tests/test_model.py
	signoff run signoff/cabac_array_d.toml --only bench -j $(THREADS) --out build/signoff/cabac_array_d.bench
	tests/eco/d_cases.sh
	tests/eco/d_port_clear.sh

# Sign-off function checks of the top at the D stepping
check-function-d: d-source
	@echo "== cabac_array D stepping: design, bench, mutants, coverage"
	signoff run signoff/cabac_array_d.toml --only design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/cabac_array_d.function

# Sign-off function checks of every level at the C stepping
.PHONY: $(addprefix check-function-c-,$(LEVELS))
check-function-c: $(addprefix check-function-c-,$(LEVELS))
$(addprefix check-function-c-,$(LEVELS)): check-function-c-%: c-source
	@echo "== $* C stepping: design, bench, mutants, coverage"
	signoff run signoff/$*_c.toml --only design,bench,mutants,coverage -j $(THREADS) --out build/signoff/$*_c.function

# Every level from synthesis to GDS, partitions first
layout:
	$(MAKE) -f flow/Makefile layout THREADS=$(THREADS)

# Abstracts and timing models of the routed partitions
views:
	$(MAKE) -f flow/Makefile views THREADS=$(THREADS)

# B stepping of every level, by ECO on the routed A databases
layout-b:
	$(MAKE) -f flow/Makefile layout-b THREADS=$(THREADS)

# C stepping of every level, by ECO on the routed B databases
layout-c:
	$(MAKE) -f flow/Makefile layout-c THREADS=$(THREADS)

# D stepping of the top, on the routed C top, and its build from spare
# cells alone
layout-d:
	$(MAKE) -f flow/Makefile layout-d THREADS=$(THREADS)

# GDS, LEF, Liberty, netlist, SPEF and SDC of every level at every stepping
# and of the 900 MHz grade and the compact derivative
handoff: d-source
	$(MAKE) -f flow/Makefile handoff THREADS=$(THREADS)
	$(MAKE) -f flow/Makefile handoff-grade $(GRADE_900) THREADS=$(THREADS)
	$(MAKE) -f flow/Makefile handoff-grade $(COMPACT) HANDOFF_NAME=compact THREADS=$(THREADS)

# Equivalence of a placed level against its RTL
.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%:
	$(MAKE) -C flow placed-$* THREADS=$(THREADS)
	tools/equiv.sh $*

# Row encoder through placement, with the integration and floorplan checks
ci-flow:
	$(MAKE) -C flow placed-row_encoder check-row_encoder THREADS=$(THREADS)
	LEVEL=row_encoder LEVEL_BUILD=$(CURDIR)/build/row_encoder SDC_FILE=$(CURDIR)/constraints/row_encoder.sdc \
	    THREADS=$(THREADS) tools/pnr flow/ci_checks.tcl > build/row_encoder/logs/ci_checks.log 2>&1 \
	    || { grep -E "FAIL|Error" build/row_encoder/logs/ci_checks.log | head -n 30; exit 1; }
	grep -E "^(constraints|timing setup|macros|supplies):|CHECKS" build/row_encoder/logs/ci_checks.log
	tests/flow/run_ci_checks_bad.sh

# Every level from RTL to GDS, then the B and C steppings' ECOs, the
# sign-off of each level at every stepping, partitions first, and the
# project's own checks, then the D stepping, the 900 MHz grade and the
# compact derivative; the
# release run starts from an empty build folder, with RELEASE=1
SIGNOFF_FLAGS = $(if $(RELEASE),--release)
signoff: designs
	$(MAKE) layout views layout-b THREADS=$(THREADS)
	@status=0; \
	echo "== bump sources of the top"; \
	$(PYTHON) flow/bump_sources.py --check --def build/cabac_array/6_final.def --out signoff/cabac_array_bumps.toml || status=1; \
	$(PYTHON) flow/bump_sources.py --check --def build/cabac_array/b/6_final.def --out signoff/cabac_array_bumps.toml || status=1; \
	for config in $(LEVELS) $(addsuffix _b,$(LEVELS)); do \
	  echo "== sign-off $$config"; \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$config || status=1; \
	done; \
	for stepping in a b; do \
	  echo "== flat timing, $$stepping stepping"; STEPPING=$$stepping flow/flat_timing.sh || status=1; \
	done; \
	for level in $(LEVELS); do $(PYTHON) flow/targets.py --level $$level --eco-def build/$$level/b/6_final.def || status=1; done; \
	echo "== own checks on bad inputs"; $(MAKE) --no-print-directory check-selftest || status=1; \
	echo "== equivalence, B against A, on a planted fault"; tests/equiv/run_bad_eco.sh || status=1; \
	for level in $(LEVELS); do echo "== equivalence of $$level, B against A"; tools/equiv_eco.sh $$level || status=1; done; \
	for stepping in a b; do \
	  echo "== scan shift, $$stepping stepping"; $(PYTHON) tests/dft/scan_shift.py --level all --stepping $$stepping || status=1; \
	  echo "== four-state reset, $$stepping stepping"; $(PYTHON) tests/dft/four_state.py --level all --stepping $$stepping || status=1; \
	done; \
	echo "== unit benches"; $(MAKE) --no-print-directory unit || status=1; \
	$(MAKE) --no-print-directory signoff-c THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-d THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-900 THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-compact THREADS=$(THREADS) || status=1; \
	exit $$status

# Unit benches of the blocks, in both simulators, on the RTL of the A and B
# steppings, the row encoder's also on the C copy, and the top's unit bench
ROW_ENCODER_BENCHES := re_se_fifo re_front re_back row_encoder bypass_records
UNIT_BENCHES := $(ROW_ENCODER_BENCHES) stream_writer
unit: unit-top c-source
	@status=0; \
	for bench in $(UNIT_BENCHES); do echo "== unit bench $$bench"; tb/unit/run_$$bench.sh || status=1; done; \
	for bench in $(ROW_ENCODER_BENCHES); do \
	  echo "== unit bench $$bench, C stepping"; build/c/src/tb/unit/run_$$bench.sh || status=1; \
	done; \
	exit $$status

# The top's unit bench, with stand-ins for the partitions, in both simulators:
# on the top RTL of the A to C steppings, which is one RTL, and on the D copy
unit-top: d-source
	@status=0; \
	echo "== top unit bench, A to C steppings"; tb/unit/run_top.sh || status=1; \
	echo "== top unit bench, D stepping"; build/d/src/tb/unit/run_top.sh || status=1; \
	exit $$status

# The C stepping's part of the sign-off
# The row encoder's B netlist must differ from the patched RTL's netlist,
# which shows that the equivalence check sees the function change.
signoff-c: designs c-source
	$(MAKE) layout-c THREADS=$(THREADS)
	@status=0; \
	echo "== bump sources of the top, C stepping"; \
	$(PYTHON) flow/bump_sources.py --check --def build/cabac_array/c/6_final.def --out signoff/cabac_array_bumps.toml || status=1; \
	for config in $(addsuffix _c,$(LEVELS)); do \
	  echo "== sign-off $$config"; \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$config || status=1; \
	done; \
	echo "== flat timing, c stepping"; STEPPING=c flow/flat_timing.sh || status=1; \
	for level in $(LEVELS); do \
	  $(PYTHON) flow/targets.py --level $$level --eco-def build/$$level/b/6_final.def --c-def build/$$level/c/6_final.def \
	      --out build/targets_c || status=1; \
	done; \
	echo "== equivalence of row_encoder, C against the patched RTL's netlist"; \
	tools/equiv_eco.sh row_encoder --from b --to c --reference build/row_encoder/c/1_synth.v || status=1; \
	for level in stream_writer cabac_array; do \
	  echo "== equivalence of $$level, C against B"; tools/equiv_eco.sh $$level --from b --to c || status=1; \
	done; \
	echo "== equivalence of row_encoder, B against the patched RTL's netlist, which must fail"; \
	tools/equiv_eco.sh row_encoder --from b --to b --reference build/row_encoder/c/1_synth.v \
	    --work build/row_encoder/c/equiv_b_against_patched; found=$$?; \
	if [ $$found -eq 1 ]; then \
	  echo "equivalence: PASS the B netlist differs from the patched RTL's netlist, as it must"; \
	else \
	  echo "equivalence: FAIL the check of the B netlist against the patched RTL's netlist gave exit $$found, not a difference"; status=1; \
	fi; \
	echo "== C stepping's cases on release 1.0's RTL, which must fail"; tests/eco/release_rtl.sh || status=1; \
	echo "== scan shift, c stepping"; $(PYTHON) tests/dft/scan_shift.py --level all --stepping c || status=1; \
	echo "== four-state reset, c stepping"; $(PYTHON) tests/dft/four_state.py --level all --stepping c || status=1; \
	exit $$status

# The D stepping's part of the sign-off
# The D top is built on the routed C top from the change mapped onto its
# spare cells, once the mapping's routed trial passes. The C netlist must
# differ from the D RTL's netlist, which shows that the equivalence check
# sees the function change.
signoff-d: designs d-source c-source
	$(MAKE) layout-d THREADS=$(THREADS)
	@status=0; \
	echo "== routed trial of the spare mapping"; grep "^result:" build/cabac_array/d/spares/reports/routed.txt || status=1; \
	grep -q "^result: PASS" build/cabac_array/d/spares/reports/routed.txt || status=1; \
	echo "== wire spans of the spare mapping against its drivers"; tests/flow/run_patch_spans.sh || status=1; \
	echo "== the spare mapping with a tap stranded in a gap of the spares"; tests/flow/run_patch_gap_bad.sh || status=1; \
	echo "== bump sources of the top, D stepping"; \
	$(PYTHON) flow/bump_sources.py --check --def build/cabac_array/d/6_final.def --out signoff/cabac_array_bumps.toml || status=1; \
	echo "== sign-off cabac_array_d"; \
	signoff run signoff/cabac_array_d.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/cabac_array_d || status=1; \
	echo "== flat timing, d stepping"; STEPPING=d flow/flat_timing.sh || status=1; \
	$(PYTHON) flow/targets.py --level cabac_array --eco-def build/cabac_array/b/6_final.def \
	    --c-def build/cabac_array/c/6_final.def --d-def build/cabac_array/d/6_final.def --out build/targets_d || status=1; \
	echo "== wiring changed by layer, C to D"; \
	$(PYTHON) flow/layer_changes.py --start build/cabac_array/c/6_final.def --final build/cabac_array/d/6_final.def \
	    --report build/cabac_array/d/reports/layers.txt > /dev/null && grep -v "^#" build/cabac_array/d/reports/layers.txt || status=1; \
	echo "== equivalence of cabac_array, D against the D RTL's netlist"; \
	tools/equiv_eco.sh cabac_array --from c --to d --reference build/cabac_array/d/1_synth.v || status=1; \
	echo "== equivalence of cabac_array, C against the D RTL's netlist, which must fail"; \
	tools/equiv_eco.sh cabac_array --from c --to c --reference build/cabac_array/d/1_synth.v \
	    --work build/cabac_array/d/equiv_c_against_d; found=$$?; \
	if [ $$found -eq 1 ]; then \
	  echo "equivalence: PASS the C netlist differs from the D RTL's netlist, as it must"; \
	else \
	  echo "equivalence: FAIL the check of the C netlist against the D RTL's netlist gave exit $$found, not a difference"; status=1; \
	fi; \
	echo "== D stepping's register cases, on the D and C RTL"; tests/eco/d_cases.sh || status=1; \
	echo "== clear in a stream of discards, on the D and C RTL"; tests/eco/d_port_clear.sh || status=1; \
	echo "== scan shift, d stepping"; $(PYTHON) tests/dft/scan_shift.py --level all --stepping d || status=1; \
	echo "== four-state reset, d stepping"; $(PYTHON) tests/dft/four_state.py --level all --stepping d || status=1; \
	exit $$status

# 900 MHz grade
# The D stepping's function built afresh from RTL at every level, with a
# core period of 1,111 ps and the B stepping's limits, in the 800 MHz part's
# outlines, pins, macro places and channels, under build/g900
GRADE_BUILD := $(CURDIR)/build/g900
GRADE_900 = BUILD=$(GRADE_BUILD) RTL_ROOT=$(CURDIR)/build/d/src GRADE_SETTINGS=$(CURDIR)/flow/settings/grade_900 \
    EXTRA_SDC="$(CURDIR)/constraints/b_stepping.sdc $(CURDIR)/constraints/grade_900.sdc" CORE_PERIOD_PS=1111 \
    EXTRA_DONT_USE="DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL" PIN_REFERENCE=$(CURDIR)/build
GRADE_CONFIGS := $(addsuffix _900,$(LEVELS))

# Every level of the grade from RTL to GDS, with the partitions' views
# The 800 MHz part's floorplans give the grade's pins.
layout-900: d-source
	$(MAKE) -f flow/Makefile $(addprefix floorplan-,$(LEVELS)) THREADS=$(THREADS)
	$(MAKE) -f flow/Makefile layout views $(GRADE_900) THREADS=$(THREADS)

# The grade's row encoder through placement, with its early sign-off
check-early-900: d-source
	$(MAKE) -f flow/Makefile floorplan-row_encoder THREADS=$(THREADS)
	$(MAKE) -f flow/Makefile placed-row_encoder $(GRADE_900) THREADS=$(THREADS)
	signoff run signoff/row_encoder_900.toml --early $(GRADE_BUILD)/row_encoder/3_3_placed.def -j $(THREADS) \
	    --out build/signoff/row_encoder_900.early

# The grade's part of the sign-off, with its own checks
signoff-900: designs d-source
	$(MAKE) layout-900 THREADS=$(THREADS)
	@status=0; \
	echo "== bump sources of the grade's top"; \
	$(PYTHON) flow/bump_sources.py --check --def $(GRADE_BUILD)/cabac_array/6_final.def \
	    --out signoff/cabac_array_900_bumps.toml || status=1; \
	for config in $(GRADE_CONFIGS); do \
	  echo "== sign-off $$config"; \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$config || status=1; \
	done; \
	echo "== flat timing, 900 MHz grade"; BUILD=$(GRADE_BUILD) STEPPING=g900 flow/flat_timing.sh || status=1; \
	for level in $(LEVELS); do \
	  $(PYTHON) flow/targets.py --level $$level --build $(GRADE_BUILD) --grade-reference build || status=1; \
	done; \
	echo "== the D change mapped onto the grade's spares, routed"; $(MAKE) --no-print-directory spares-900 || status=1; \
	echo "== the routed spare trial on a limit it cannot meet"; tests/flow/run_spare_trial_routed_bad.sh $(GRADE_BUILD) || status=1; \
	echo "== scan shift, 900 MHz grade"; $(PYTHON) tests/dft/scan_shift.py --level all --build $(GRADE_BUILD) || status=1; \
	echo "== four-state reset, 900 MHz grade"; $(PYTHON) tests/dft/four_state.py --level all --build $(GRADE_BUILD) || status=1; \
	echo "== testbench at the grade's clock ratio"; tests/grade/run_bench_900.sh || status=1; \
	exit $$status

# The D change mapped onto the grade's spares, within 20 um of what each
# gate joins, then routed and timed on a scratch copy of the routed top,
# without changing the database
spares-900: d-source
	$(MAKE) -f flow/Makefile spare-trial spare-trial-routed $(GRADE_900) THREADS=$(THREADS)

# Compact derivative
# The D stepping's function built afresh from RTL at every level at 800 MHz,
# with the B stepping's limits from the first stage and the grade's whole-
# design transition limit, in an L of at most 88,000 um2, under build/compact
COMPACT_BUILD := $(CURDIR)/build/compact
COMPACT = BUILD=$(COMPACT_BUILD) RTL_ROOT=$(CURDIR)/build/d/src GRADE_SETTINGS=$(CURDIR)/flow/settings/compact \
    SETTINGS_SHARED=$(CURDIR)/flow/settings/grade_900/spares.tcl \
    EXTRA_SDC="$(CURDIR)/constraints/b_stepping.sdc $(CURDIR)/constraints/grade_900.sdc" \
    EXTRA_DONT_USE="DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL" SYNTH_PERIOD_PS_stream_writer=1111
COMPACT_CONFIGS := $(addsuffix _compact,$(LEVELS))

# Every level of the derivative from RTL to GDS, with the partitions' views
layout-compact: d-source
	$(MAKE) -f flow/Makefile layout views $(COMPACT) THREADS=$(THREADS)

# One stage or target of the flow for the derivative, such as
# compact-grt-row_encoder
compact-%: d-source
	$(MAKE) -f flow/Makefile $* $(COMPACT) THREADS=$(THREADS)

# The derivative's row encoder through placement, with its early sign-off
check-early-compact: d-source
	$(MAKE) -f flow/Makefile placed-row_encoder $(COMPACT) THREADS=$(THREADS)
	signoff run signoff/row_encoder_compact.toml --early $(COMPACT_BUILD)/row_encoder/3_3_placed.def -j $(THREADS) \
	    --out build/signoff/row_encoder_compact.early

# The derivative's part of the sign-off, with its own checks
signoff-compact: designs d-source
	$(MAKE) layout-compact THREADS=$(THREADS)
	@status=0; \
	echo "== bump sources of the derivative's top"; \
	$(PYTHON) flow/bump_sources.py --check --def $(COMPACT_BUILD)/cabac_array/6_final.def \
	    --out signoff/cabac_array_compact_bumps.toml || status=1; \
	for config in $(COMPACT_CONFIGS); do \
	  echo "== sign-off $$config"; \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$config || status=1; \
	done; \
	echo "== flat timing, compact derivative"; BUILD=$(COMPACT_BUILD) STEPPING=compact flow/flat_timing.sh || status=1; \
	for level in $(LEVELS); do \
	  $(PYTHON) flow/targets.py --level $$level --build $(COMPACT_BUILD) --compact || status=1; \
	done; \
	echo "== the D change on the derivative's spares, routed"; $(MAKE) --no-print-directory spares-compact || status=1; \
	echo "== the spare mapping with gates left out of reach"; tests/flow/run_spare_settle_bad.sh $(COMPACT_BUILD) || status=1; \
	echo "== scan shift, compact derivative"; $(PYTHON) tests/dft/scan_shift.py --level all --build $(COMPACT_BUILD) || status=1; \
	echo "== four-state reset, compact derivative"; $(PYTHON) tests/dft/four_state.py --level all --build $(COMPACT_BUILD) || status=1; \
	exit $$status

# The D change mapped onto the derivative's spares within 20 um, then routed
# and timed on a scratch copy of the routed top
spares-compact: d-source
	$(MAKE) -f flow/Makefile spare-trial-routed $(COMPACT) THREADS=$(THREADS)

# Own checks seen to fail on bad inputs: targets, equivalence, the C
# stepping's cases on the RTL that passes them, and the D stepping's
# register cases on a D RTL with a planted fault, the top unit bench on a
# D RTL whose ring node takes requests while the core is in reset and on
# one whose ring crossing is armed at reset, and the grade's bench runner
# on a D copy whose REVISION reads 2
check-selftest: c-source d-source
	tests/targets/run_bad_inputs.sh
	tests/grade/run_bench_900_bad.sh
	tests/equiv/run_bad_input.sh
	@if tests/eco/release_rtl.sh --keep-copy-rtl; then \
	  echo "check-selftest: FAIL the release-RTL check passed on the C RTL"; exit 1; \
	else \
	  echo "check-selftest: PASS the release-RTL check fails on the C RTL, as it must"; \
	fi
	@rm -rf build/d/bad_copy && cp -r build/d/src build/d/bad_copy && \
	  sed -i "s/REVISION_VALUE = 32'd3;/REVISION_VALUE = 32'd2;/" build/d/bad_copy/rtl/top/cfg_regs.sv && \
	  grep -q "REVISION_VALUE = 32'd2;" build/d/bad_copy/rtl/top/cfg_regs.sv || \
	  { echo "check-selftest: FAIL the bad copy's revision could not be planted"; exit 1; }
	@if COPY_D=build/d/bad_copy WORK=build/d/d_cases_bad tests/eco/d_cases.sh; then \
	  echo "check-selftest: FAIL the register cases passed on a D RTL whose revision reads 2"; exit 1; \
	else \
	  echo "check-selftest: PASS the register cases fail on a D RTL whose revision reads 2, as they must"; \
	fi
	@rm -rf build/d/unit_bad && cp -r build/d/src build/d/unit_bad && \
	  sed -i "s/assign core_in_reset = core_reset_sync;/assign core_in_reset = 1'b0;/" build/d/unit_bad/rtl/top/ring_crossing.sv && \
	  grep -q "assign core_in_reset = 1'b0;" build/d/unit_bad/rtl/top/ring_crossing.sv || \
	  { echo "check-selftest: FAIL the unit bench's fault could not be planted"; exit 1; }
	@if build/d/unit_bad/tb/unit/run_top.sh > build/d/unit_bad.log 2>&1; then \
	  echo "check-selftest: FAIL the top unit bench passed on a D RTL that takes requests during a core reset"; exit 1; \
	elif grep -q "FAIL.*the reads did not meet both sides of the end of the core reset" build/d/unit_bad/build/top/sim.log; then \
	  echo "check-selftest: PASS the top unit bench fails on a D RTL that takes requests during a core reset, as it must"; \
	else \
	  echo "check-selftest: FAIL the top unit bench failed on the planted fault, but not in its reads around a core reset"; exit 1; \
	fi
	@rm -rf build/d/unit_armed && cp -r build/d/src build/d/unit_armed && \
	  sed -i "s/^      armed <= 1'b0;/      armed <= 1'b1;/" build/d/unit_armed/rtl/top/ring_crossing.sv && \
	  ! grep -q "armed <= 1'b0;" build/d/unit_armed/rtl/top/ring_crossing.sv || \
	  { echo "check-selftest: FAIL the armed crossing could not be planted"; exit 1; }
	@if build/d/unit_armed/tb/unit/run_top.sh > build/d/unit_armed.log 2>&1; then \
	  echo "check-selftest: FAIL the top unit bench passed on a D RTL whose ring crossing is armed at reset"; exit 1; \
	elif grep -q "FAIL.*read of AXI_CTRL hit by a core reset .* expected 7 from before the reset" build/d/unit_armed/build/top/sim.log; then \
	  echo "check-selftest: PASS the top unit bench fails on a D RTL whose ring crossing is armed at reset, as it must"; \
	else \
	  echo "check-selftest: FAIL the top unit bench failed on the armed crossing, but not in its reads hit by a core reset"; exit 1; \
	fi

# Constraints of every level before routing: the placed row encoder, the
# synthesized stream writer and top
check-early:
	$(MAKE) -C flow synth-stream_writer placed-views-row_encoder placed-views-stream_writer THREADS=$(THREADS)
	$(MAKE) -C flow synth-cabac_array PARTITION_VIEWS=placed THREADS=$(THREADS)
	signoff run signoff/row_encoder.toml --early build/row_encoder/3_3_placed.def -j $(THREADS) --out build/signoff/row_encoder.early
	signoff run signoff/stream_writer.toml --early build/stream_writer/1_synth.v -j $(THREADS) --out build/signoff/stream_writer.early
	signoff run signoff/cabac_array.toml --early build/cabac_array/1_synth.v -j $(THREADS) --out build/signoff/cabac_array.early
