# =============================================================================
# checks.mk : project checks beyond sign-off
# =============================================================================

# Included by the Makefile. Each check reads the final files by default, and
# any input can be pointed elsewhere on the command line, for example
#   make check-chains-part PART_NETLIST=build/checks/glu_part_place.v

CHECK_THREADS ?= 2
CHECKS_DIR    := build/checks
OPENROAD      ?= openroad
STA           ?= sta
PYTHON        ?= python3

PART_ODB      ?= build/glu_part/final.odb
TOP_ODB       ?= build/glu_top/final.odb
PART_NETLIST  ?= build/glu_part/final.v
TOP_NETLIST   ?= build/glu_top/final.v
PART_SPEF_SS  ?= build/glu_part/final_SS.spef
PART_SPEF_FF  ?= build/glu_part/final_FF.spef
TOP_SPEF_SS   ?= build/glu_top/final_SS.spef
TOP_SPEF_FF   ?= build/glu_top/final_FF.spef

# Shift runs of the whole engine take long in Icarus.
SHIFT_TIMEOUT ?= 7200

# -----------------------------------------------------------------------------
# Cells and floorplan
# -----------------------------------------------------------------------------

.PHONY: checks check-cells-part check-cells-top check-floorplan-part check-floorplan-top

check-cells-part:
	CHECK_ODB=$(PART_ODB) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/check_cells.tcl \
	  | grep -E '^(PASS|FAIL|NOTE|CELL)'

check-cells-top:
	CHECK_ODB=$(TOP_ODB) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/check_cells.tcl \
	  | grep -E '^(PASS|FAIL|NOTE|CELL)'

check-floorplan-part:
	THREADS=$(CHECK_THREADS) bash scripts/check_floorplan.sh $(PART_ODB) flow/settings/glu_part.tcl

check-floorplan-top:
	CHECK_ODB=$(TOP_ODB) CHECK_SETTINGS=flow/settings/glu_top.tcl \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/check_top_floorplan.tcl \
	  | grep -E '^(PASS|FAIL|NOTE|TOP)'

# -----------------------------------------------------------------------------
# Scan chains and shift
# -----------------------------------------------------------------------------

.PHONY: check-chains-part check-chains check-shift-part check-shift

check-chains-part:
	$(PYTHON) scripts/scan_chains.py --top glu_part --json $(CHECKS_DIR)/chains_part.json $(PART_NETLIST)

check-chains:
	$(PYTHON) scripts/scan_chains.py --top glu_top --json $(CHECKS_DIR)/chains_engine.json $(TOP_NETLIST) $(PART_NETLIST)

check-shift-part:
	$(PYTHON) scripts/scan_shift.py --top glu_part --work $(CHECKS_DIR)/shift_part --timeout $(SHIFT_TIMEOUT) $(PART_NETLIST)

check-shift:
	$(PYTHON) scripts/scan_shift.py --top glu_top --work $(CHECKS_DIR)/shift_engine --timeout $(SHIFT_TIMEOUT) $(TOP_NETLIST) $(PART_NETLIST)

# -----------------------------------------------------------------------------
# Memory BIST
# -----------------------------------------------------------------------------

# March C- in all eight partitions, started and read through the register
# port. The self-test holds one read data bit of one macro stuck.
BIST_TIMEOUT     ?= 7200
BIST_FAULT_PART  ?= 3
BIST_FAULT_MACRO ?= 7
BIST_FAULT_BIT   ?= 12

.PHONY: check-bist selftest-bist

check-bist:
	$(PYTHON) scripts/bist_sim.py --work $(CHECKS_DIR)/bist --timeout $(BIST_TIMEOUT) $(TOP_NETLIST) $(PART_NETLIST)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# One sta session for each corner and mode, so each reads one corner's
# libraries and parasitics.
FLAT_RUNS := SS-func SS-shift SS-capture FF-func FF-shift FF-capture

.PHONY: check-flat $(addprefix check-flat-,$(FLAT_RUNS))

check-flat: $(addprefix check-flat-,$(FLAT_RUNS))

$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%:
	@mkdir -p $(CHECKS_DIR)/flat
	status=0; \
	FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) \
	FLAT_TOP_V=$(TOP_NETLIST) FLAT_PART_V=$(PART_NETLIST) \
	FLAT_TOP_SPEF=$(TOP_SPEF_$(word 1,$(subst -, ,$*))) FLAT_PART_SPEF=$(PART_SPEF_$(word 1,$(subst -, ,$*))) \
	FLAT_REPORTS=$(CHECKS_DIR)/flat \
	  $(STA) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$*.log 2>&1 \
	  || status=$$?; \
	grep -E '^(PASS|FAIL|FLAT)' $(CHECKS_DIR)/flat/$*.log \
	  || { echo "FAIL input: no verdict, see $(CHECKS_DIR)/flat/$*.log"; exit 1; }; \
	exit $$status

# -----------------------------------------------------------------------------
# Top IR drop with the partitions' current spread
# -----------------------------------------------------------------------------

# Stands in for sign-off's ir check at the top, which feeds each partition's
# whole current in at the centres of its supply pin shapes. The partitions'
# power comes from the top's sign-off run.
TOP_REPORT ?= build/signoff/glu_top/report.json

.PHONY: check-ir-top check-ir-landings selftest-ir selftest-bumps

check-ir-top:
	$(PYTHON) scripts/ir_spread.py --odb $(TOP_ODB) --report $(TOP_REPORT) \
	  --work $(CHECKS_DIR)/ir_top --threads $(CHECK_THREADS)

# The partition's M6 drop between the top's M7 landings, which neither
# level's run counts, for one partition of each column
check-ir-landings:
	$(PYTHON) scripts/ir_spread.py --landings --odb $(TOP_ODB) \
	  --work $(CHECKS_DIR)/ir_landings --threads $(CHECK_THREADS)

selftest-ir:
	THREADS=$(CHECK_THREADS) bash scripts/selftest.sh ir $(TOP_ODB) $(TOP_REPORT)

# The bump map's own rules (pitch, a strap of the pad's rail under it), on the
# top's power grid
selftest-bumps:
	bash scripts/selftest.sh bumps $(SELFTEST_TOP_ODB)

# -----------------------------------------------------------------------------
# All checks on the final files
# -----------------------------------------------------------------------------

checks: check-cells-part check-cells-top check-floorplan-part check-floorplan-top \
        check-chains check-shift-part check-shift check-bist check-flat check-ir-top check-ir-landings xcheck \
        selftests selftest-floorplan-top selftest-flat selftest-ir selftest-bumps \
        selftest-shift-engine selftest-bist

# -----------------------------------------------------------------------------
# Self-tests: each check must fail on a bad input
# -----------------------------------------------------------------------------

.PHONY: selftest-cells selftest-floorplan-top selftest-chains selftest-shift selftest-flat selftests

# The cases edit a real database in memory. The cell cases start from the
# placed partition, which holds no hold buffers yet, and the floorplan cases
# from the final top once it exists.
SELFTEST_PART_ODB ?= build/glu_part/5_place.odb
SELFTEST_TOP_ODB  ?= $(if $(wildcard $(TOP_ODB)),$(TOP_ODB),build/glu_top/4_pdn.odb)

selftest-cells:
	THREADS=$(CHECK_THREADS) bash scripts/selftest.sh cells $(SELFTEST_PART_ODB)

selftest-floorplan-top:
	THREADS=$(CHECK_THREADS) bash scripts/selftest.sh top_floorplan $(SELFTEST_TOP_ODB)

selftest-chains:
	bash scripts/selftest.sh chains

selftest-shift:
	bash scripts/selftest.sh shift

selftest-flat:
	THREADS=$(CHECK_THREADS) bash scripts/selftest.sh flat $(TOP_NETLIST) $(PART_NETLIST) $(TOP_SPEF_SS) $(PART_SPEF_SS)

# must_fail LOG LINE COMMAND: the command must exit with 1, and every FAIL line
# that it prints must match the pattern LINE.
define must_fail
	@mkdir -p $(dir $(1))
	@status=0; $(3) > $(1) 2>&1 || status=$$?; \
	fails=$$(grep -c '^FAIL' $(1) || true); matched=$$(grep -c -E '^$(2)' $(1) || true); \
	if [ $$status -eq 1 ] && [ $$fails -gt 0 ] && [ $$fails -eq $$matched ]; then \
	  echo "SELFTEST $@: fails as expected"; grep -E '^(NOTE bad input|FAIL)' $(1) | cut -c 1-400; \
	else \
	  echo "SELFTEST $@: not caught as expected (status $$status), see $(1)"; \
	  grep -E '^(NOTE bad input|FAIL)' $(1) | cut -c 1-400 || true; exit 1; \
	fi
endef

# The engine's shift on a copy of the final netlists with one chain broken,
# one lockup latch removed, or phase gates 1 and 2 trading enables
SHIFT_BAD := broken lockup phase

.PHONY: selftest-shift-engine $(addprefix selftest-shift-engine-,$(SHIFT_BAD))

selftest-shift-engine: $(addprefix selftest-shift-engine-,$(SHIFT_BAD))

$(addprefix selftest-shift-engine-,$(SHIFT_BAD)): selftest-shift-engine-%:
	$(call must_fail,$(CHECKS_DIR)/selftest/engine_shift_$*.log,FAIL scan_shift: ,\
	  $(PYTHON) scripts/scan_shift.py --top glu_top --bad $* --work $(CHECKS_DIR)/selftest/engine_shift_$* \
	  --timeout $(SHIFT_TIMEOUT) $(TOP_NETLIST) $(PART_NETLIST))

# The same bad inputs on the small engine of the shift self-test, in seconds
SHIFT_CASE := tests/cases/scan_engine.v

.PHONY: selftest-shift-bad $(addprefix selftest-shift-bad-,$(SHIFT_BAD))

selftest-shift-bad: $(addprefix selftest-shift-bad-,$(SHIFT_BAD))

$(addprefix selftest-shift-bad-,$(SHIFT_BAD)): selftest-shift-bad-%:
	$(call must_fail,$(CHECKS_DIR)/selftest/case_shift_$*.log,FAIL scan_shift: ,\
	  $(PYTHON) scripts/scan_shift.py --top scan_top --bad $* --work $(CHECKS_DIR)/selftest/case_shift_$* $(SHIFT_CASE))

selftest-bist:
	$(call must_fail,$(CHECKS_DIR)/selftest/engine_bist.log,FAIL bist: partition $(BIST_FAULT_PART) macro $(BIST_FAULT_MACRO) ,\
	  $(PYTHON) scripts/bist_sim.py --work $(CHECKS_DIR)/selftest/engine_bist --fault-part $(BIST_FAULT_PART) \
	  --fault-macro $(BIST_FAULT_MACRO) --fault-bit $(BIST_FAULT_BIT) \
	  --timeout $(BIST_TIMEOUT) $(TOP_NETLIST) $(PART_NETLIST))

# Those that need no top database or parasitics, for continuous
# integration. The floorplan and flat timing self-tests run with checks.
selftests: selftest-cells selftest-chains selftest-shift selftest-shift-bad selftest-drc-rules

# -----------------------------------------------------------------------------
# Chosen DRC rules over a whole die
# -----------------------------------------------------------------------------

# Sign-off runs the flow's deck on a sample of windows; these run a few of its
# rules on every window, to trace what the sample found. The macro rules are
# those of the streamed macro pins: the via pads on their supply pins
# (M4.W.3) and the signal pins facing the ends of their supply strips
# (M4.S.2).
DRC_RULES ?= M4.S.2 M4.W.3

.PHONY: check-drc-rules-part check-drc-rules-top selftest-drc-rules

check-drc-rules-part: build/glu_part/final.gds
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/drc_rules.py --gds $< --rules $(DRC_RULES) \
	  --work $(CHECKS_DIR)/drc_rules_part --threads $(CHECK_THREADS) | tee $(CHECKS_DIR)/drc_rules_part.txt

check-drc-rules-top: $(TOP_BUILD)/final.gds
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/drc_rules.py --gds $< --rules $(DRC_RULES) \
	  --work $(CHECKS_DIR)/drc_rules_top --threads $(CHECK_THREADS) | tee $(CHECKS_DIR)/drc_rules_top.txt

selftest-drc-rules:
	bash scripts/selftest.sh drc_rules
