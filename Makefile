# =============================================================================
# Makefile : gather load unit build, test and sign-off
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 4
PYTHON       ?= python3
SIGNOFF      ?= signoff
export FLOW_HOME THREADS

.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/handoff.mk

# -----------------------------------------------------------------------------
# Function: testbenches, mutants, reference model, protocol models
# -----------------------------------------------------------------------------

.PHONY: bench bench-part bench-top mutants mutants-part mutants-top faults faults-part faults-top
.PHONY: model model-check xcheck checks-selftest

bench: bench-part bench-top

bench-part:
	$(SIGNOFF) run -j $(THREADS) signoff/glu_part.toml --only lock,design,bench --out build/signoff_run/glu_part_bench

bench-top:
	$(SIGNOFF) run -j $(THREADS) signoff/glu_top.toml --only lock,design,bench --out build/signoff_run/glu_top_bench

mutants: mutants-part mutants-top

mutants-part:
	$(SIGNOFF) run -j $(THREADS) signoff/glu_part.toml --only mutants --out build/signoff_run/glu_part_mutants

mutants-top:
	$(SIGNOFF) run -j $(THREADS) signoff/glu_top.toml --only mutants --out build/signoff_run/glu_top_mutants

# Each deliberate fault of the configuration's [[fault]] list, planted in a
# copy of the project, must fail the bench that it names
faults: faults-part faults-top

faults-part:
	$(SIGNOFF) run -j $(THREADS) signoff/glu_part.toml --only faults --out build/signoff_run/glu_part_faults

faults-top:
	$(SIGNOFF) run -j $(THREADS) signoff/glu_top.toml --only faults --out build/signoff_run/glu_top_faults

model:
	bash model/murphi/run.sh
	bash model/murphi/run.sh --selftest

model-check:
	$(PYTHON) model/test_glu_model.py

xcheck:
	bash scripts/reset_xcheck.sh glu_part
	bash scripts/reset_xcheck.sh glu_top

# Own checks, each run once on a bad input that must fail
checks-selftest: part-place
	bash scripts/reset_xcheck.sh --selftest
	bash scripts/check_floorplan.sh --selftest build/glu_part/5_place.odb
	$(MAKE) --no-print-directory selftests

# -----------------------------------------------------------------------------
# Early sign-off on the placed partition and the synthesized top
# -----------------------------------------------------------------------------

.PHONY: early early-part early-top

early: early-part early-top

early-part: part-place
	$(SIGNOFF) run -j $(THREADS) signoff/glu_part.toml --early build/glu_part/5_place.odb --out build/signoff_run/glu_part_early

early-top: top-synth
	$(SIGNOFF) run -j $(THREADS) signoff/glu_top.toml --early build/glu_top/1_synth.v --out build/signoff_run/glu_top_early

# -----------------------------------------------------------------------------
# Sign-off: both levels to GDS, the command on each, then the own checks
# -----------------------------------------------------------------------------

# The partition's whole run must stand in build/signoff/glu_part-func before the
# top's, whose levels check reads it. 'make -k signoff' carries on past a level
# that fails, so that every report is made.
.PHONY: signoff signoff-part signoff-part-shift signoff-top signoff-top-shift

SHIFT_PART_RUN := test=shift +period_ns=10
SHIFT_TOP_RUN  := test=shift

signoff: signoff-part signoff-part-shift signoff-top signoff-top-shift checks

signoff-part: part-final
	$(SIGNOFF) run -j $(THREADS) signoff/glu_part.toml

signoff-part-shift: part-final
	$(SIGNOFF) run -j $(THREADS) signoff/glu_part.toml --only power,ir \
	  -D power_mode=shift -D power_run="$(SHIFT_PART_RUN)" --out build/signoff/glu_part-shift

signoff-top: top-layout signoff-part
	$(SIGNOFF) run -j $(THREADS) signoff/glu_top.toml

signoff-top-shift: top-layout
	$(SIGNOFF) run -j $(THREADS) signoff/glu_top.toml --only power,ir \
	  -D power_mode=shift -D power_run="$(SHIFT_TOP_RUN)" --out build/signoff/glu_top_shift

# IR excerpts and drop maps of the partition's sign-off runs, into runs/ir
.PHONY: ir-report-part
PART_DIE := 185.22,92.61

ir-report-part:
	@mkdir -p runs/ir
	for mode in func shift; do \
	  $(PYTHON_EXE) scripts/ir_report.py --run build/signoff/glu_part-$$mode --name "$(RUN_NAME)" \
	    --die $(PART_DIE) --excerpt runs/ir/glu_part_$$mode.txt --picture runs/ir/glu_part_$$mode.png || exit 1; \
	done

# The same for the top, from its functional and shift sign-off runs
.PHONY: ir-report-top
TOP_DIE      := 826.776,220.86
TOP_IR_FUNC  ?= build/signoff/glu_top-func
TOP_IR_SHIFT ?= build/signoff/glu_top_shift

ir-report-top:
	@mkdir -p runs/ir
	$(PYTHON_EXE) scripts/ir_report.py --run $(TOP_IR_FUNC) --name "$(RUN_NAME)" --die $(TOP_DIE) \
	  --excerpt runs/ir/glu_top_func.txt --picture runs/ir/glu_top_func.png
	$(PYTHON_EXE) scripts/ir_report.py --run $(TOP_IR_SHIFT) --name "$(RUN_NAME)" --die $(TOP_DIE) \
	  --excerpt runs/ir/glu_top_shift.txt --picture runs/ir/glu_top_shift.png

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci

ci: model-check xcheck bench faults mutants part-place part-check checks-selftest early
