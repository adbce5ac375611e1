# =============================================================================
# top.mk : glu_top synthesis and layout stages
# =============================================================================

# Included after flow.mk, whose stamp macro, FORCE target and file lists it
# uses. The explicit rules below take the place of flow.mk's pattern rules
# for the top, whose stages read the partition views as well as the kit's.

STA          ?= sta
TOP_BUILD    := build/glu_top
TOP_SETTINGS := flow/settings/glu_top.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(TOP_BUILD)/stamps/top_synth: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SETTINGS) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/top_report.tcl,$(TOP_RTL))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/top_synth
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "yosys synth for glu_top"
	@start=$$(date +%s); \
	DESIGN=glu_top BUILD_DIR=$(TOP_BUILD) SETTINGS=$(TOP_SETTINGS) RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -q -l $(TOP_BUILD)/logs/synth.log -c $(FLOW_SCRIPTS)/synth.tcl > /dev/null \
	  || { rm -f $@; grep -i -B2 -A8 'error' $(TOP_BUILD)/logs/synth.log | tail -30; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/reports/runtime.txt
	@BUILD_DIR=$(TOP_BUILD) $(STA) -exit -no_init -threads $(FLOW_THREADS) \
	  $(FLOW_SCRIPTS)/top_report.tcl > $(TOP_BUILD)/logs/top_report.log 2>&1 \
	  || { rm -f $@; tail -5 $(TOP_BUILD)/logs/top_report.log; exit 1; }
	@cat $(TOP_BUILD)/reports/synth_summary.txt

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# The partition views are the partition back end's unless PART_VIEWS names
# another folder.
PART_VIEWS ?= build/glu_part/views
PART_GDS   ?= build/glu_part/final.gds
export PART_VIEWS

# LAYOUT_SETTINGS can name a settings file that sources the top's and
# overrides a few values for an experiment.
LAYOUT_SETTINGS ?= $(TOP_SETTINGS)

TOP_VIEWS  := $(PART_VIEWS)/glu_part.lef $(PART_VIEWS)/glu_part_SS.lib
TOP_COMMON := $(COMMON_TCL) $(FLOW_SCRIPTS)/top_common.tcl $(LAYOUT_SETTINGS)

# run_top STAGE: one OpenROAD session for a top stage script, with its log
define run_top
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "openroad top_$(1) for glu_top"
	@start=$$(date +%s); \
	DESIGN=glu_top BUILD_DIR=$(TOP_BUILD) SETTINGS=$(LAYOUT_SETTINGS) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(TOP_BUILD)/logs/top_$(1).log $(FLOW_SCRIPTS)/top_$(1).tcl > $(TOP_BUILD)/logs/top_$(1).out 2>&1 \
	  || { grep -v ODB-0227 $(TOP_BUILD)/logs/top_$(1).out | tail -20; rm -f $@; exit 1; }; \
	echo "top_$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/reports/runtime.txt
endef

$(TOP_BUILD)/stamps/top_scan: $(TOP_BUILD)/1_synth.v FORCE
	$(call stamp,$< $(TOP_VIEWS) $(TOP_COMMON) $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/top_scan.tcl)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/stamps/top_scan
	$(call run_top,scan)

$(TOP_BUILD)/stamps/top_floorplan: $(TOP_BUILD)/2_scan.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(FLOW_SCRIPTS)/top_floorplan.tcl)

$(TOP_BUILD)/3_floorplan.odb: $(TOP_BUILD)/stamps/top_floorplan
	$(call run_top,floorplan)

$(TOP_BUILD)/stamps/top_pdn: $(TOP_BUILD)/3_floorplan.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(FLOW_SCRIPTS)/top_pdn.tcl)

$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/stamps/top_pdn
	$(call run_top,pdn)

$(TOP_BUILD)/stamps/top_place: $(TOP_BUILD)/4_pdn.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(wildcard $(FLOW_SCRIPTS)/scan_stitch.tcl) $(FLOW_SCRIPTS)/top_place.tcl flow/sdc/glu_top_func.sdc flow/sdc/glu_top_common.sdc)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/stamps/top_place
	$(call run_top,place)

$(TOP_BUILD)/stamps/top_cts: $(TOP_BUILD)/5_place.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(PART_VIEWS)/glu_part_FF.lib $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/top_cts.tcl)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/stamps/top_cts
	$(call run_top,cts)

$(TOP_BUILD)/stamps/top_route: $(TOP_BUILD)/6_cts.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(FLOW_SCRIPTS)/top_route.tcl)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/stamps/top_route
	$(call run_top,route)

# Global route alone, on the tree's database, for judging a change before
# the detailed route; it writes reports/global_only.txt, the trunk report,
# and 7_global.odb with its estimated parasitics, which no later stage reads.
.PHONY: top-global
top-global: $(TOP_BUILD)/6_cts.odb
	@echo "openroad top_route to global route for glu_top"
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@rm -f $(TOP_BUILD)/reports/global_only.txt
	@DESIGN=glu_top BUILD_DIR=$(TOP_BUILD) SETTINGS=$(LAYOUT_SETTINGS) ROUTE_STOP=global \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(TOP_BUILD)/logs/top_global.log $(FLOW_SCRIPTS)/top_route.tcl > $(TOP_BUILD)/logs/top_global.out 2>&1 \
	  || { grep -v ODB-0227 $(TOP_BUILD)/logs/top_global.out | tail -20; exit 1; }
	@test -s $(TOP_BUILD)/reports/global_only.txt

$(TOP_BUILD)/stamps/top_eco: $(TOP_BUILD)/7_route.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(PART_VIEWS)/glu_part_FF.lib $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_eco.tcl)

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/stamps/top_eco
	$(call run_top,eco)

# A full detailed route where the eco's incremental route left markers
$(TOP_BUILD)/stamps/top_reroute: $(TOP_BUILD)/7_eco.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_reroute.tcl)

$(TOP_BUILD)/7_reroute.odb: $(TOP_BUILD)/stamps/top_reroute
	$(call run_top,reroute)

# Flavour swaps that centre each column's boundary window on the routed
# wires, hold repair in shift, a patch of port buffers, slew and hold cells
# with its own route, a mend of hold in every mode and corner with an
# incremental route, a boundary stage on flat timing with another, and a
# last hold and slew fixup with a third
$(TOP_BUILD)/stamps/top_trim: $(TOP_BUILD)/7_reroute.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(PART_VIEWS)/glu_part_FF.lib $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_trim_common.tcl $(FLOW_SCRIPTS)/top_trim.tcl)

$(TOP_BUILD)/7_trim.odb: $(TOP_BUILD)/stamps/top_trim
	$(call run_top,trim)

# Shift hold, one corner a session
$(TOP_BUILD)/stamps/top_trim_shift_FF: $(TOP_BUILD)/7_trim.odb FORCE
$(TOP_BUILD)/stamps/top_trim_shift_SS: $(TOP_BUILD)/7_trim_shift_FF.odb FORCE
$(TOP_BUILD)/stamps/top_trim_%: FORCE
	$(call stamp,$(filter %.odb,$^) $(TOP_COMMON) $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_trim_common.tcl $(FLOW_SCRIPTS)/top_test_hold.tcl flow/sdc/glu_top_shift.sdc)

$(TOP_BUILD)/7_trim_%.odb: $(TOP_BUILD)/stamps/top_trim_%
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "openroad top_test_hold $* for glu_top"
	@start=$$(date +%s); \
	DESIGN=glu_top BUILD_DIR=$(TOP_BUILD) SETTINGS=$(LAYOUT_SETTINGS) \
	  MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(TOP_BUILD)/logs/top_test_hold_$*.log $(FLOW_SCRIPTS)/top_test_hold.tcl > $(TOP_BUILD)/logs/top_test_hold_$*.out 2>&1 \
	  || { grep -v ODB-0227 $(TOP_BUILD)/logs/top_test_hold_$*.out | tail -20; rm -f $@; exit 1; }; \
	echo "top_test_hold_$* $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/reports/runtime.txt

$(TOP_BUILD)/stamps/top_patch: $(TOP_BUILD)/7_trim_shift_SS.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_trim_common.tcl $(FLOW_SCRIPTS)/top_patch.tcl)

$(TOP_BUILD)/7_patch.odb: $(TOP_BUILD)/stamps/top_patch
	$(call run_top,patch)

# Every mode at SS, TT and FF with the sign-off constraints, one session
# each, on a routed stage and its extracted parasitics: the patch stage's,
# which the mend stage reads, the mend route's, which the boundary stage
# reads, the boundary route's, which the fixup stage reads, and the fixup
# route's, as the flow's report of all modes. A table is tab-separated (see
# top_mode_timing.tcl).
TOP_MODES          := func shift capture
TOP_TIMING_CORNERS := SS TT FF
TOP_MODE_SDC       := $(foreach mode,$(TOP_MODES),flow/sdc/glu_top_$(mode).sdc) flow/sdc/glu_top_common.sdc
mode_tables = $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_TIMING_CORNERS),$(TOP_BUILD)/reports/timing_$(1)_$(mode)_$(corner).tsv))
PATCH_TIMING := $(call mode_tables,7_patch)
MEND_TIMING  := $(call mode_tables,7_mend)
BOUND_TIMING := $(call mode_tables,7_bound)
FIXUP_TIMING := $(call mode_tables,7_fixup)

# run_mode_timing STAGE SPEF MODE_CORNER
define run_mode_timing
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "openroad top_mode_timing $(1) $(3) for glu_top"
	@DESIGN=glu_top BUILD_DIR=$(TOP_BUILD) SETTINGS=$(LAYOUT_SETTINGS) STAGE=$(1) SPEF=$(TOP_BUILD)/$(2) \
	  MODE=$(firstword $(subst _, ,$(3))) CORNER=$(lastword $(subst _, ,$(3))) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(TOP_BUILD)/logs/timing_$(1)_$(3).log \
	  $(FLOW_SCRIPTS)/top_mode_timing.tcl > $(TOP_BUILD)/logs/timing_$(1)_$(3).out 2>&1 \
	  || { grep -v ODB-0227 $(TOP_BUILD)/logs/timing_$(1)_$(3).out | tail -20; rm -f $@; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/timing_$(1)_$(3).out
endef

MODE_TIMING_INPUTS = $(TOP_COMMON) $(PART_VIEWS)/glu_part_TT.lib $(PART_VIEWS)/glu_part_FF.lib \
  $(FLOW_SCRIPTS)/top_mode_timing.tcl $(TOP_MODE_SDC)

$(TOP_BUILD)/stamps/timing_7_patch: $(TOP_BUILD)/7_patch.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/patch.spef $(MODE_TIMING_INPUTS))

$(TOP_BUILD)/reports/timing_7_patch_%.tsv: $(TOP_BUILD)/stamps/timing_7_patch
	$(call run_mode_timing,7_patch,patch.spef,$*)

# Hold cells for every mode and corner, and slew repair, placed
$(TOP_BUILD)/stamps/top_mend: $(TOP_BUILD)/7_patch.odb $(PATCH_TIMING) FORCE
	$(call stamp,$(TOP_BUILD)/7_patch.odb $(TOP_BUILD)/patch.spef $(PATCH_TIMING) $(TOP_COMMON) $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_trim_common.tcl $(FLOW_SCRIPTS)/top_mend.tcl)

$(TOP_BUILD)/7_mend_place.odb: $(TOP_BUILD)/stamps/top_mend
	$(call run_top,mend)

# Their nets routed, incrementally
$(TOP_BUILD)/stamps/top_mend_route: $(TOP_BUILD)/7_mend_place.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/reports/mend_nets.txt $(TOP_COMMON) $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_mend_route.tcl)

$(TOP_BUILD)/7_mend.odb: $(TOP_BUILD)/stamps/top_mend_route
	$(call run_top,mend_route)

$(TOP_BUILD)/stamps/timing_7_mend: $(TOP_BUILD)/7_mend.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/mend.spef $(MODE_TIMING_INPUTS))

$(TOP_BUILD)/reports/timing_7_mend_%.tsv: $(TOP_BUILD)/stamps/timing_7_mend
	$(call run_mode_timing,7_mend,mend.spef,$*)

# Flat timing tables of the mend stage for the boundary stage: its netlist
# with eight copies of the partition's final netlist and parasitics, read by
# the flat timing check (scripts/flat_timing.tcl) one corner and mode a
# session, with top_flat_tables.tcl writing the table. A table is written
# whether the check passes or fails; a session that cannot read its inputs
# or stops before its table fails.
FLAT_CORNERS     := SS FF
FLAT_PART_V      ?= build/glu_part/final.v
flat_tables = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/flat_$(1)_$(corner)_$(mode).tsv))
FLAT_MEND        := $(call flat_tables,7_mend)
FLAT_TABLE_INPUTS = $(FLAT_PART_V) build/glu_part/final_SS.spef build/glu_part/final_FF.spef \
  scripts/flat_timing.tcl $(FLOW_SCRIPTS)/top_flat_tables.tcl $(TOP_MODE_SDC)

$(TOP_BUILD)/7_%.v: $(TOP_BUILD)/7_%.odb $(FLOW_SCRIPTS)/top_netlist.tcl
	@DESIGN=glu_top BUILD_DIR=$(TOP_BUILD) SETTINGS=$(LAYOUT_SETTINGS) STAGE=7_$* \
	  $(OPENROAD) -exit -no_init -threads 1 -log $(TOP_BUILD)/logs/netlist_7_$*.log \
	  $(FLOW_SCRIPTS)/top_netlist.tcl > /dev/null || { tail -5 $(TOP_BUILD)/logs/netlist_7_$*.log; rm -f $@; exit 1; }

# run_flat_tables STAGE SPEF CORNER_MODE
define run_flat_tables
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/flat/$(1)
	@echo "sta flat timing tables $(1) $(3) for glu_top"
	@status=0; log=$(TOP_BUILD)/logs/flat_$(1)_$(3).log; \
	FLAT_CORNER=$(firstword $(subst _, ,$(3))) FLAT_MODE=$(lastword $(subst _, ,$(3))) \
	FLAT_TOP_V=$(TOP_BUILD)/$(1).v FLAT_PART_V=$(FLAT_PART_V) FLAT_TOP_SPEF=$(TOP_BUILD)/$(2) \
	FLAT_PART_SPEF=build/glu_part/final_$(firstword $(subst _, ,$(3))).spef FLAT_REPORTS=$(TOP_BUILD)/flat/$(1) \
	FLAT_CASE=$(FLOW_SCRIPTS)/top_flat_tables.tcl FLAT_TABLE=$@ \
	  $(STA) -exit -no_init -threads $(FLOW_THREADS) scripts/flat_timing.tcl > $$log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ] || grep -q '^FAIL input' $$log || ! tail -1 $@ 2>/dev/null | grep -q '^end'; then \
	  grep -E '^(FAIL|FLAT)' $$log | tail -5; rm -f $@; exit 1; fi; \
	grep -E '^(PASS|FAIL) flat_(setup|hold)' $$log
endef

$(TOP_BUILD)/stamps/flat_7_mend: $(TOP_BUILD)/7_mend.v FORCE
	$(call stamp,$< $(TOP_BUILD)/mend.spef $(FLAT_TABLE_INPUTS))

$(TOP_BUILD)/reports/flat_7_mend_%.tsv: $(TOP_BUILD)/stamps/flat_7_mend
	$(call run_flat_tables,7_mend,mend.spef,$*)

# Boundary hold cells from the flat tables and the views' tables, clock leaf
# buffers and slew repair, placed; then their nets routed, incrementally
$(TOP_BUILD)/stamps/top_bound: $(TOP_BUILD)/7_mend.odb $(MEND_TIMING) $(FLAT_MEND) FORCE
	$(call stamp,$(TOP_BUILD)/7_mend.odb $(TOP_BUILD)/mend.spef $(MEND_TIMING) $(FLAT_MEND) $(TOP_COMMON) $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_trim_common.tcl $(FLOW_SCRIPTS)/top_bound.tcl)

$(TOP_BUILD)/7_bound_place.odb: $(TOP_BUILD)/stamps/top_bound
	$(call run_top,bound)

$(TOP_BUILD)/stamps/top_bound_route: $(TOP_BUILD)/7_bound_place.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/reports/bound_nets.txt $(TOP_COMMON) $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_bound_route.tcl)

$(TOP_BUILD)/7_bound.odb: $(TOP_BUILD)/stamps/top_bound_route
	$(call run_top,bound_route)

$(TOP_BUILD)/stamps/timing_7_bound: $(TOP_BUILD)/7_bound.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/bound.spef $(MODE_TIMING_INPUTS))

$(TOP_BUILD)/reports/timing_7_bound_%.tsv: $(TOP_BUILD)/stamps/timing_7_bound
	$(call run_mode_timing,7_bound,bound.spef,$*)

# The last hold and slew repair, on the boundary route's timing, placed and
# routed incrementally in one session
$(TOP_BUILD)/stamps/top_fixup: $(TOP_BUILD)/7_bound.odb $(BOUND_TIMING) FORCE
	$(call stamp,$(TOP_BUILD)/7_bound.odb $(TOP_BUILD)/bound.spef $(BOUND_TIMING) $(TOP_COMMON) $(BACKEND_TCL) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/top_trim_common.tcl $(FLOW_SCRIPTS)/top_fixup.tcl)

$(TOP_BUILD)/7_fixup.odb: $(TOP_BUILD)/stamps/top_fixup
	$(call run_top,fixup)

$(TOP_BUILD)/stamps/timing_7_fixup: $(TOP_BUILD)/7_fixup.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/fixup.spef $(MODE_TIMING_INPUTS))

$(TOP_BUILD)/reports/timing_7_fixup_%.tsv: $(TOP_BUILD)/stamps/timing_7_fixup
	$(call run_mode_timing,7_fixup,fixup.spef,$*)

$(TOP_BUILD)/stamps/top_finish: $(TOP_BUILD)/7_fixup.odb FORCE
	$(call stamp,$< $(TOP_COMMON) $(FLOW_SCRIPTS)/top_finish.tcl)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/stamps/top_finish
	$(call run_top,finish)

# KLayout streams the routed DEF with the kit's cells and the partition's GDS.
# The fake SRAMs in the partition ship no layout, so their cells stay empty.
$(TOP_BUILD)/stamps/top_gds: $(TOP_BUILD)/final.odb FORCE
	$(call stamp,$(TOP_BUILD)/final.def $(PART_GDS) $(FLOW_SCRIPTS)/top_gds.py)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/top_gds
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/top_gds.py --allow-empty 'fake.*' \
	  $(TOP_BUILD)/final.def $(PART_GDS) $@

# Clock latencies on the routed top, one corner a session
$(TOP_BUILD)/reports/clocks_%.txt: $(TOP_BUILD)/final.odb $(FLOW_SCRIPTS)/top_clocks.tcl
	DESIGN=glu_top BUILD_DIR=$(TOP_BUILD) SETTINGS=$(LAYOUT_SETTINGS) CORNER=$* \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(TOP_BUILD)/logs/clocks_$*.log \
	  $(FLOW_SCRIPTS)/top_clocks.tcl > /dev/null || { tail -5 $(TOP_BUILD)/logs/clocks_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Bump map
# -----------------------------------------------------------------------------

# The generator finds the M9 straps in the grid and rewrites the sources in
# the [power] section of the top's sign-off configuration.
top-bumps: $(TOP_BUILD)/4_pdn.odb
	DESIGN=glu_top BUILD_DIR=$(TOP_BUILD) SETTINGS=$(LAYOUT_SETTINGS) \
	  $(OPENROAD) -exit -no_init -threads 1 -log $(TOP_BUILD)/logs/bumps.log \
	  scripts/bumps.tcl > /dev/null || { tail -5 $(TOP_BUILD)/logs/bumps.log; exit 1; }
	@grep -c '^  \["M9"' signoff/glu_top.toml | sed 's/^/bump sources: /'

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: top-synth top-scan top-floorplan top-pdn top-place top-cts top-route
.PHONY: top-eco top-reroute top-mend top-bound top-fixup top-mode-timing top-finish top-gds top-bumps top-clocks top-layout

top-synth:     $(TOP_BUILD)/1_synth.v
top-scan:      $(TOP_BUILD)/2_scan.odb
top-floorplan: $(TOP_BUILD)/3_floorplan.odb
top-pdn:       $(TOP_BUILD)/4_pdn.odb
top-place:     $(TOP_BUILD)/5_place.odb
top-cts:       $(TOP_BUILD)/6_cts.odb
top-route:     $(TOP_BUILD)/7_route.odb
top-eco:       $(TOP_BUILD)/7_eco.odb
top-mend:      $(TOP_BUILD)/7_mend.odb
top-bound:     $(TOP_BUILD)/7_bound.odb
top-fixup:     $(TOP_BUILD)/7_fixup.odb
top-mode-timing: $(FIXUP_TIMING)
top-reroute:   $(TOP_BUILD)/7_reroute.odb
top-finish:    $(TOP_BUILD)/final.odb
top-gds:       $(TOP_BUILD)/final.gds
top-clocks:    $(TOP_BUILD)/reports/clocks_SS.txt $(TOP_BUILD)/reports/clocks_FF.txt
top-layout:    top-gds top-clocks top-mode-timing
