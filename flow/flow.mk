# =============================================================================
# flow.mk : implementation flow targets by stage
# =============================================================================

OPENROAD     ?= openroad
YOSYS        ?= yosys
PYTHON_EXE   ?= python3
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_SCRIPTS := flow/scripts

# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------

PART_RTL := rtl/glu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
            $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL  := $(PART_RTL) $(sort $(wildcard rtl/top/*.sv))

glu_part_RTL             := $(PART_RTL)
glu_part_SETTINGS        := flow/settings/glu_part.tcl
glu_part_TOP             := glu_part
glu_part_SDC             := flow/sdc/glu_part_func.sdc flow/sdc/glu_part_drive.sdc

# Cell count at BANKS = 8 from a run-time copy of the package
glu_part_banks8_RTL      := build/glu_part_banks8/src/glu_pkg.sv $(filter-out rtl/glu_pkg.sv,$(PART_RTL))
glu_part_banks8_SETTINGS := $(glu_part_SETTINGS)

COMMON_TCL  := $(FLOW_SCRIPTS)/common.tcl
BACKEND_TCL := $(FLOW_SCRIPTS)/backend.tcl

# Kit views for the GDS merge
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_VT_TAGS := L R SL
KIT_MACROS  := fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_128x64
KIT_LEFS    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(KIT_VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS     := $(foreach vt,$(KIT_VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# -----------------------------------------------------------------------------
# Stamps and runners
# -----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage is
# redone when the content of an input changes, never for its date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# run_openroad DESIGN STAGE: a stage script, its log and its runtime. A
# failed stage removes its target, so that a stale checkpoint is never taken
# up by the next run. A script's own error reaches standard output only, so
# that is kept beside the log and its end shown.
define run_openroad
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "openroad $(2) for $(1)"
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=build/$(1) SETTINGS=$($(1)_SETTINGS) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  -log build/$(1)/logs/$(2).log $(FLOW_SCRIPTS)/$(2).tcl > build/$(1)/logs/$(2).out 2>&1 \
	  || { grep -v 'ODB-0227' build/$(1)/logs/$(2).out | tail -20; rm -f $@; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtime.txt
endef

define run_yosys
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "yosys synth for $(1)"
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=build/$(1) SETTINGS=$($(1)_SETTINGS) RTL_FILES="$($(1)_RTL)" \
	  $(YOSYS) -q -l build/$(1)/logs/synth.log -c $(FLOW_SCRIPTS)/synth.tcl > /dev/null \
	  || { grep -i -B2 -A8 'error' build/$(1)/logs/synth.log | tail -30; rm -f $@; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtime.txt
endef

# run_view DESIGN CORNER: one timing view a session, so that no corner's
# clock-to-output leaks into another's view.
define run_view
	@echo "openroad views $(2) for $(1)"
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=build/$(1) SETTINGS=$($(1)_SETTINGS) VIEW_CORNER=$(2) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  -log build/$(1)/logs/views_$(2).log $(FLOW_SCRIPTS)/views.tcl > build/$(1)/logs/views_$(2).out 2>&1 \
	  || { grep -v 'ODB-0227' build/$(1)/logs/views_$(2).out | tail -20; rm -f $@; exit 1; }; \
	echo "views_$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtime.txt
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

build/glu_part_banks8/src/glu_pkg.sv: rtl/glu_pkg.sv
	@mkdir -p $(dir $@)
	sed -E 's/(localparam int BANKS +=) 4;/\1 8;/' $< > $@
	grep -Eq 'localparam int BANKS += 8;' $@

build/glu_part_banks8/stamps/synth: build/glu_part_banks8/src/glu_pkg.sv

build/%/stamps/synth: FORCE
	$(call stamp,$($*_RTL) $($*_SETTINGS) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/synth_report.tcl $(COMMON_TCL),$($*_RTL))

build/%/1_synth.v: build/%/stamps/synth
	$(call run_yosys,$*)
	$(call run_openroad,$*,synth_report)

build/%/stamps/scan: build/%/1_synth.v FORCE
	$(call stamp,build/$*/1_synth.v $($*_SETTINGS) $(FLOW_SCRIPTS)/scan.tcl $(COMMON_TCL))

build/%/2_scan.odb: build/%/stamps/scan
	$(call run_openroad,$*,scan)

build/%/stamps/floorplan: build/%/2_scan.odb FORCE
	$(call stamp,build/$*/2_scan.odb $($*_SETTINGS) $(FLOW_SCRIPTS)/floorplan.tcl $(COMMON_TCL))

build/%/3_floorplan.odb: build/%/stamps/floorplan
	$(call run_openroad,$*,floorplan)

build/%/stamps/pdn: build/%/3_floorplan.odb FORCE
	$(call stamp,build/$*/3_floorplan.odb $($*_SETTINGS) $(FLOW_SCRIPTS)/pdn.tcl $(COMMON_TCL))

build/%/4_pdn.odb: build/%/stamps/pdn
	$(call run_openroad,$*,pdn)

build/%/stamps/place: build/%/4_pdn.odb FORCE
	$(call stamp,build/$*/4_pdn.odb $($*_SDC) $($*_SETTINGS) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(COMMON_TCL))

build/%/5_place.odb: build/%/stamps/place
	$(call run_openroad,$*,place)

build/%/stamps/place_report: build/%/5_place.odb FORCE
	$(call stamp,build/$*/5_place.odb $($*_SDC) $($*_SETTINGS) $(FLOW_SCRIPTS)/place_report.tcl $(COMMON_TCL))

build/%/reports/place_summary.txt: build/%/stamps/place_report
	$(call run_openroad,$*,place_report)

build/%/stamps/cts: build/%/5_place.odb FORCE
	$(call stamp,build/$*/5_place.odb $($*_SDC) $($*_SETTINGS) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(COMMON_TCL) $(BACKEND_TCL))

build/%/6_cts.odb: build/%/stamps/cts
	$(call run_openroad,$*,cts)

build/%/stamps/route: build/%/6_cts.odb FORCE
	$(call stamp,build/$*/6_cts.odb $($*_SDC) $($*_SETTINGS) $(FLOW_SCRIPTS)/route.tcl $(COMMON_TCL) $(BACKEND_TCL))

build/%/7_route.odb: build/%/stamps/route
	$(call run_openroad,$*,route)

build/%/stamps/eco: build/%/7_route.odb FORCE
	$(call stamp,build/$*/7_route.odb $($*_SDC) $($*_SETTINGS) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_common.tcl $(COMMON_TCL) $(BACKEND_TCL))

build/%/7_eco.odb: build/%/stamps/eco
	$(call run_openroad,$*,eco)

build/%/stamps/swap: build/%/7_eco.odb FORCE
	$(call stamp,build/$*/7_eco.odb $($*_SDC) $($*_SETTINGS) $(FLOW_SCRIPTS)/swap.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/eco_common.tcl $(COMMON_TCL) $(BACKEND_TCL))

build/%/7_swap.odb: build/%/stamps/swap
	$(call run_openroad,$*,swap)

build/%/stamps/finish: build/%/7_swap.odb FORCE
	$(call stamp,build/$*/7_swap.odb $($*_SDC) $($*_SETTINGS) $(FLOW_SCRIPTS)/finish.tcl $(COMMON_TCL) $(BACKEND_TCL))

build/%/final.odb: build/%/stamps/finish
	$(call run_openroad,$*,finish)

build/%/final.def build/%/final.v build/%/final_SS.spef build/%/final_FF.spef: build/%/final.odb ;

# KLayout streams the GDS from the final DEF with the kit's cell layouts.
build/%/stamps/gds: build/%/final.odb FORCE
	$(call stamp,build/$*/final.def $(FLOW_SCRIPTS)/gds.py,$(KIT_LEFS) $(KIT_GDS))

build/%/final.gds: build/%/stamps/gds
	@mkdir -p build/$*/logs
	@echo "klayout gds for $*"
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds.py --def build/$*/final.def --design $(or $($*_TOP),$*) \
	  --out $@ --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fake.*' \
	  > build/$*/logs/gds.log 2>&1 \
	  || { tail -20 build/$*/logs/gds.log; rm -f $@; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> build/$*/reports/runtime.txt

build/%/stamps/views: build/%/final.odb FORCE
	$(call stamp,build/$*/final.odb build/$*/final_SS.spef build/$*/final_FF.spef $($*_SDC) $($*_SETTINGS) $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/abstract.py $(COMMON_TCL) $(BACKEND_TCL))

build/%/views/views.txt: build/%/stamps/views
	$(call run_view,$*,SS)
	$(call run_view,$*,TT)
	$(call run_view,$*,FF)
	@cd build/$*/views && sha256sum *.lib *.lef *.v *.sdc > views.txt.tmp && mv views.txt.tmp views.txt

# -----------------------------------------------------------------------------
# Response port ECO
# -----------------------------------------------------------------------------

# The partition is finished from the swap stage, or with PART_FINISH_FROM=7_rsp
# from the response port ECO on the swap stage's database (flow/scripts/rsp.tcl).
PART_FINISH_FROM ?= 7_swap
ifeq ($(filter 7_swap 7_rsp,$(PART_FINISH_FROM)),)
$(error PART_FINISH_FROM is 7_swap or 7_rsp, not '$(PART_FINISH_FROM)')
endif
build/glu_part/final.odb: export FINISH_FROM = $(PART_FINISH_FROM)

build/glu_part/stamps/finish: build/glu_part/$(PART_FINISH_FROM).odb FORCE
	$(call stamp,build/glu_part/$(PART_FINISH_FROM).odb $(glu_part_SDC) $(glu_part_SETTINGS) $(FLOW_SCRIPTS)/finish.tcl $(COMMON_TCL) $(BACKEND_TCL))

build/glu_part/stamps/rsp: build/glu_part/7_swap.odb FORCE
	$(call stamp,build/glu_part/7_swap.odb build/glu_part/swap.spef $(glu_part_SDC) $(glu_part_SETTINGS) $(FLOW_SCRIPTS)/rsp.tcl $(FLOW_SCRIPTS)/rsp_plan.py $(FLOW_SCRIPTS)/eco_common.tcl $(COMMON_TCL) $(BACKEND_TCL))

build/glu_part/7_rsp.odb: build/glu_part/stamps/rsp
	$(call run_openroad,glu_part,rsp)

# The planner's check must fail on a bad input: the dump after the edits with
# the first new enable cell's AO22 taken for an AOI22.
.PHONY: selftest-rsp
selftest-rsp: build/glu_part/7_rsp.odb
	@sed 's/^I rsp_eco_enable_0 AO22x1_ASAP7_75t_R$$/I rsp_eco_enable_0 AOI22x1_ASAP7_75t_R/' \
	  build/glu_part/rsp/after.txt > build/glu_part/rsp/after_bad.txt
	@! cmp -s build/glu_part/rsp/after.txt build/glu_part/rsp/after_bad.txt \
	  || { echo "SELFTEST rsp: the bad input was not made"; exit 1; }
	@if $(PYTHON_EXE) $(FLOW_SCRIPTS)/rsp_plan.py --verify --netlist build/glu_part/rsp/before.txt \
	    --after build/glu_part/rsp/after_bad.txt --liberty build/glu_part/lib/asap7sc7p5t_*_SS_*.lib \
	    > build/glu_part/rsp/selftest.log 2>&1; then \
	  echo "SELFTEST rsp: the check passed a bad input"; exit 1; \
	elif grep -q "check: enable of .* differs" build/glu_part/rsp/selftest.log; then \
	  echo "SELFTEST rsp: fails as expected"; grep -m 1 "check:" build/glu_part/rsp/selftest.log; \
	else \
	  echo "SELFTEST rsp: failed without the expected finding"; tail -3 build/glu_part/rsp/selftest.log; exit 1; \
	fi

# OpenROAD's offscreen GUI writes no image on this machine, so KLayout draws
# the picture from the placed DEF.
build/%/stamps/picture: build/%/5_place.odb FORCE
	$(call stamp,build/$*/5_place.def $(FLOW_SCRIPTS)/picture.py)

build/%/reports/5_place.png: build/%/stamps/picture
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/picture.py build/$* 5_place

.SECONDARY:

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: part-synth part-scan part-floorplan part-pdn part-place part-picture
.PHONY: part-check part-banks8 flow-counts
.PHONY: part-cts part-route part-eco part-swap part-finish part-gds part-views part-final part-rsp

part-synth:     build/glu_part/1_synth.v
part-scan:      build/glu_part/2_scan.odb
part-floorplan: build/glu_part/3_floorplan.odb
part-pdn:       build/glu_part/4_pdn.odb
part-place:     build/glu_part/5_place.odb build/glu_part/reports/place_summary.txt
part-picture:   build/glu_part/reports/5_place.png
part-banks8:    build/glu_part_banks8/1_synth.v
part-cts:       build/glu_part/6_cts.odb
part-route:     build/glu_part/7_route.odb
part-eco:       build/glu_part/7_eco.odb
part-swap:      build/glu_part/7_swap.odb
part-finish:    build/glu_part/final.odb
part-gds:       build/glu_part/final.gds
part-views:     build/glu_part/views/views.txt
part-final:     part-finish part-gds part-views
part-rsp:       build/glu_part/7_rsp.odb

part-check: build/glu_part/5_place.odb
	bash scripts/check_floorplan.sh build/glu_part/5_place.odb $(glu_part_SETTINGS)

# Cell counts at both bank counts against the planned size
flow-counts: part-synth part-banks8
	@for design in glu_part glu_part_banks8; do \
	  echo "== $$design"; cat build/$$design/reports/synth_summary.txt; done
