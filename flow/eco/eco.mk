# Revision B (ECO) of iqm, made on revision A's routed database

ECO_BUILD = $(CURDIR)/build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_WORK_HOME = $(ECO_BUILD)/flow
ECO_SYNTH = $(ECO_WORK_HOME)/results/asap7/iqm/base/1_2_yosys.v
ECO_START = $(WORK_HOME)/results/asap7/iqm/base
ECO_RESULTS = $(WORK_HOME)/results/asap7/iqm/eco

.PHONY: eco_sources eco_synth eco

# Patched copy of the sources
# The copy is remade only when a source or patch changes, so synthesis does not run again.
ECO_INPUTS = $(wildcard rtl/*.v tb/*.v tb/*.sv tb/macros/*.v model/* eco/*.patch)

eco_sources: $(ECO_SOURCES)/patched

$(ECO_SOURCES)/patched: $(ECO_INPUTS)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	patch -p1 -d $(ECO_SOURCES) < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -p1 -d $(ECO_SOURCES) < eco/tb.patch; fi
	touch $@

# Synthesis of the patched RTL with revision A's settings
eco_synth: eco_sources
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(ECO_WORK_HOME) NUM_CORES=$(NUM_CORES) IQM_RTL_DIR=$(ECO_SOURCES)/rtl synth

# The ECO script writes 6_1_fill.odb and .sdc of the eco variant, and the flow's last two steps
# make the final views from them.
eco: eco_synth
	@test -f $(ECO_START)/6_final.odb || { echo "eco: no routed revision A at $(ECO_START)/6_final.odb (make final)"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	ECO_START=$(ECO_START) ECO_SYNTH_BEFORE=$(ECO_START)/1_2_yosys.v ECO_SYNTH_AFTER=$(ECO_SYNTH) \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	@grep -q "^ECO done" $(WORK_HOME)/logs/asap7/iqm/eco/6_0_eco.log || { echo "eco: the ECO script did not finish"; exit 1; }
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
