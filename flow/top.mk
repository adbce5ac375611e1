# =============================================================================
# top.mk : glu_top synthesis with the partitions as black boxes
# =============================================================================

# Included after flow.mk, whose stamp macro, FORCE target and file lists it
# uses. The explicit rule below takes the place of flow.mk's pattern rule for
# this one netlist, because the partition's report stage links in OpenROAD,
# which has no view of glu_part yet.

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
# Targets
# -----------------------------------------------------------------------------

.PHONY: top-synth

top-synth: $(TOP_BUILD)/1_synth.v
