# Revision B (ECO) of iqm, made on revision A's routed database

ECO_BUILD = $(CURDIR)/build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_WORK_HOME = $(ECO_BUILD)/flow
ECO_SYNTH = $(ECO_WORK_HOME)/results/asap7/iqm/base/1_2_yosys.v
ECO_START = $(WORK_HOME)/results/asap7/iqm/base
ECO_RESULTS = $(WORK_HOME)/results/asap7/iqm/eco

.PHONY: eco_sources eco_synth eco

# Content stamps
# A stamp holds the sha256 sums of a step's inputs, and the step copies it beside its result when it
# ends. The stamp takes the result's date when its sums equal that copy and the current date
# otherwise, so the step runs again only when the content of an input changed, or the result is
# missing. Its rule must run on every call and under make -n too, hence the force and the + lines.
define content_stamp
mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && mv $(1).new $(1) && \
	if [ -f $(4) ] && cmp -s $(1) $(3); then touch -r $(4) $(1); fi
endef

.PHONY: content_stamp_force
content_stamp_force:

# Patched copy of the sources
# The copy, and so the synthesis of the patched RTL, is made again only when a source or patch changes.
ECO_INPUTS = $(sort $(wildcard rtl/*.v tb/*.v tb/*.sv tb/macros/*.v model/* eco/*.patch))
ECO_SOURCES_STAMP = $(ECO_BUILD)/sources.sha256

$(ECO_SOURCES_STAMP): content_stamp_force
	+$(call content_stamp,$@,$(ECO_INPUTS),$(ECO_SOURCES)/patched,$(ECO_SOURCES)/patched)

eco_sources: $(ECO_SOURCES)/patched

$(ECO_SOURCES)/patched: $(ECO_SOURCES_STAMP)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	patch -p1 -d $(ECO_SOURCES) < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -p1 -d $(ECO_SOURCES) < eco/tb.patch; fi
	cp $< $@

# Synthesis of the patched RTL with revision A's settings
eco_synth: eco_sources
	$(SOURCE_DATES) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(ECO_WORK_HOME) NUM_CORES=$(NUM_CORES) IQM_RTL_DIR=$(ECO_SOURCES)/rtl synth

# ECO inputs
# Revision A's routed database with the files that the ECO script reads beside it, both syntheses,
# the patches, the ECO and routing scripts, and the constraints and settings that the script reads.
ECO_START_FILES = $(foreach file,6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v scan_chains.txt,$(ECO_START)/$(file))
ECO_STAMP_INPUTS = $(ECO_START_FILES) $(ECO_SYNTH) $(sort $(wildcard eco/*.patch flow/eco/*)) flow/routed.tcl \
	flow/config.mk constraints/flow.sdc constraints/clocks.tcl constraints/ports.tcl
ECO_STAMP = $(ECO_BUILD)/inputs.sha256
ECO_RECORD = $(ECO_RESULTS)/eco_inputs.sha256

$(ECO_STAMP): eco_synth
	+@for file in $(ECO_START_FILES); do \
	  test -f $$file || { echo "eco: $$file is missing (make final builds revision A)"; exit 1; }; \
	done
	+$(call content_stamp,$@,$(ECO_STAMP_INPUTS),$(ECO_RECORD),$(ECO_RESULTS)/6_final.gds)

# The ECO script writes 6_1_fill.odb and .sdc of the eco variant, and the flow's last two steps
# make the final views from them. The GDS is the last view written, so it stands for the whole result.
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMP)
	mkdir -p $(ECO_RESULTS)
	$(SOURCE_DATES) && ECO_START=$(ECO_START) ECO_SYNTH_BEFORE=$(ECO_START)/1_2_yosys.v ECO_SYNTH_AFTER=$(ECO_SYNTH) \
	  $(ORFS_CALL) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	@grep -q "^ECO done" $(WORK_HOME)/logs/asap7/iqm/eco/6_0_eco.log || { echo "eco: the ECO script did not finish"; exit 1; }
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $< $(ECO_RECORD)
