# Bowfell-IQM build

FLOW_HOME ?= /opt/orfs/flow

# Placement and routing give the same database again only at the same thread count, and the
# released pair of revisions was built with 12. Keep this default so that a rebuild matches them.
NUM_CORES ?= 12

WORK_HOME ?= $(CURDIR)/build/iqm

# The flow judges its stages by file date. Before each call, tracked files whose content is unchanged
# since the last call get their dates of then back, so a new checkout runs only the stages behind
# changed content.
SOURCE_DATES = python3 scripts/source_dates.py --manifest $(WORK_HOME)/source_dates.txt

ORFS_CALL = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
ORFS = $(SOURCE_DATES) && $(ORFS_CALL)

ORFS_FOLDERS = $(foreach folder,logs objects reports results,$(WORK_HOME)/$(folder)/asap7/iqm)

.PHONY: all synth floorplan place cts route final clean_flow
all: final

# Physical flow
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through detailed placement, which is as far as CI goes.
place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Revision A to GDS. After the route stage, up to three repair rounds on the routed block
# (flow/routed_round.tcl), each in a session of its own, until one finds nothing to repair. The sum
# of the database that the rounds ended on, and of the round scripts, is kept beside it, so that a
# later call runs them again only when the route stage has written new content or a round script
# has changed.
ROUNDS_RECORD = $(RESULTS)/5_3_fillcell.rounds.sha256
ROUND_SCRIPTS = flow/routed_round.tcl flow/routed_fix.tcl flow/routed.tcl

final:
	$(ORFS) $(RESULTS)/5_3_fillcell.odb
	if ! sha256sum --status -c $(ROUNDS_RECORD) 2>/dev/null; then \
	  for round in 1 2 3; do \
	    $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/routed_round.tcl RUN_LOG_NAME_STEM=5_4_round_$$round run || exit 1; \
	    log=$(WORK_HOME)/logs/asap7/iqm/base/5_4_round_$$round.log; \
	    grep -q "^Routed fix: round written" $$log || break; \
	  done; \
	  grep -q -E "^Routed fix: (nothing to repair|round written)" $$log || { echo "final: round $$round did not finish"; exit 1; }; \
	  sha256sum $(RESULTS)/5_3_fillcell.odb $(ROUND_SCRIPTS) > $(ROUNDS_RECORD); \
	fi
	$(ORFS) finish

clean_flow:
	rm -rf $(ORFS_FOLDERS)

# Verification and sign-off

.PHONY: model bench function early signoff ci

model:
	model/run_models.sh

bench:
	signoff run signoff/iqm.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

function:
	signoff run signoff/iqm.toml --only function -j $(NUM_CORES) --out build/signoff/function

# Own checks, on the netlist of the last flow run and on the RTL
.PHONY: scan_sim reset_sim regport_sweep
SIM_BUILD ?= build/sim
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

scan_sim:
	FLOW_HOME=$(FLOW_HOME) SIM_BUILD=$(SIM_BUILD) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift_sim.sh

RTL_DIR ?= rtl

reset_sim:
	FLOW_HOME=$(FLOW_HOME) SIM_BUILD=$(SIM_BUILD) RTL_DIR=$(RTL_DIR) scripts/reset_sim.sh

regport_sweep:
	SIM_BUILD=$(SIM_BUILD) RTL_DIR=$(RTL_DIR) scripts/regport_sweep.sh

early: place
	signoff run signoff/iqm.toml --early $(WORK_HOME)/results/asap7/iqm/base/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# The sign-off command, then the project's own checks on the same database. Every step runs, and
# the target fails if any of them failed.
RESULTS = $(WORK_HOME)/results/asap7/iqm/base

signoff: final eco
	status=0; \
	signoff run signoff/iqm.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	signoff run signoff/iqm_eco.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own_checks RESULTS=$(ECO_RESULTS) SIM_BUILD=build/eco/sim RTL_DIR=build/eco/src/rtl || status=1; \
	$(MAKE) --no-print-directory eco_frozen_check || status=1; \
	exit $$status

# Hand-off views of each revision in build/handoff/NAME: GDS, abstract LEF, Liberty of each corner
# (one session each), netlist, SPEF and an SDC of each mode. The kit has one extraction rule set,
# so the SPEF of every corner is the flow's one extraction.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast

.PHONY: handoff handoff_iqm handoff_iqm_eco handoff_views
handoff: handoff_iqm handoff_iqm_eco

handoff_iqm: final
	$(MAKE) --no-print-directory handoff_views HANDOFF_FROM=$(RESULTS) HANDOFF_NAME=iqm

# The ECO runs again only where its inputs changed or revision B is missing.
handoff_iqm_eco: eco
	$(MAKE) --no-print-directory handoff_views HANDOFF_FROM=$(ECO_RESULTS) HANDOFF_NAME=iqm_eco

# Views named HANDOFF_NAME of the routed results in HANDOFF_FROM, which this target does not build.
# Our constraint files measure the port budgets with procedures of the sign-off tool, so each mode's
# SDC is written out from the routed block instead of being copied.
handoff_views:
	test -n "$(HANDOFF_NAME)" && test -f $(HANDOFF_FROM)/6_final.odb
	rm -rf $(HANDOFF)/$(HANDOFF_NAME)
	mkdir -p $(HANDOFF)/$(HANDOFF_NAME)
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_FROM)/6_final.v $(HANDOFF)/$(HANDOFF_NAME)/
	for mode in func shift; do \
	  MODE=$$mode ODB=$(HANDOFF_FROM)/6_final.odb SPEF=$(HANDOFF_FROM)/6_final.spef \
	    OUT=$(HANDOFF)/$(HANDOFF_NAME)/$(HANDOFF_NAME)_$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit scripts/write_sdc.tcl || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF)/$(HANDOFF_NAME)/$(HANDOFF_NAME)_$$corner.spef && \
	  CORNER=$$corner LEF=$$([ $$corner = slow ] && echo 1 || echo 0) ODB=$(HANDOFF_FROM)/6_final.odb \
	    SPEF=$(HANDOFF_FROM)/6_final.spef OUT=$(HANDOFF)/$(HANDOFF_NAME) NAME=$(HANDOFF_NAME) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit scripts/write_views.tcl || exit 1; \
	done

# Hand-off views timed alone
# OpenSTA reads each revision's hand-off netlist, SPEF and functional SDC with the kit's Liberty of
# one corner, and the worst setup slack at SS and hold slack at FF must equal the sign-off figures in
# runs/signoff.csv within HANDOFF_TOLERANCE_PS. OpenROAD would need the technology LEF as well to
# link a Verilog netlist, which is why the check runs in OpenSTA, the same timer. Those figures are the worst of every mode and corner,
# which in the delivered runs are functional setup at SS and hold at FF.
# HANDOFF_CHECK_SDC replaces the SDC of every revision checked.
HANDOFF_NAMES ?= iqm iqm_eco
HANDOFF_TOLERANCE_PS ?= 0.1
HANDOFF_CHECK_SDC ?=

.PHONY: handoff_check
handoff_check:
	mkdir -p $(HANDOFF)
	status=0; \
	for name in $(HANDOFF_NAMES); do \
	  for check in setup hold; do \
	    corner=$$([ $$check = setup ] && echo slow || echo fast); \
	    expected=$$(awk -F, -v name=$$name -v figure=$${check}_slack_ns \
	      '$$1 == name && $$2 == figure { print $$3 * 1000 }' runs/signoff.csv); \
	    log=$(HANDOFF)/$${name}_check_$$check.log; \
	    if [ -z "$$expected" ]; then \
	      echo "FAIL handoff_check $$name $$check: runs/signoff.csv has no $${check}_slack_ns"; status=1; continue; \
	    fi; \
	    NETLIST=$(HANDOFF)/$$name/6_final.v SPEF=$(HANDOFF)/$$name/$${name}_$$corner.spef \
	      SDC=$(or $(HANDOFF_CHECK_SDC),$(HANDOFF)/$$name/$${name}_func.sdc) CORNER=$$corner CHECK=$$check \
	      EXPECT_PS=$$expected TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) FLOW_HOME=$(FLOW_HOME) \
	      sta -no_init -no_splash -exit scripts/handoff_check.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(Worst|PASS|FAIL|Error)" $$log || { echo "FAIL handoff_check $$name $$check: no result in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Layout picture of revision A in build/picture, with the grid layers above M4 hidden
# The GUI draws without a display on Qt's offscreen platform.
LAYOUT_ODB ?= $(RESULTS)/6_final.odb

.PHONY: layout_picture
layout_picture:
	mkdir -p build/picture
	ODB=$(LAYOUT_ODB) OUT=$(CURDIR)/build/picture/layout.png WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/layout_picture.tcl

# Where each unit's cells lie on the placed block, as a table and a picture in build/units
.PHONY: unit_placement
unit_placement:
	mkdir -p build/units
	openroad -python -exit scripts/unit_placement.py $(RESULTS)/3_place.odb build/units/cells.csv | tee build/units/units.txt
	echo "read_db $(RESULTS)/3_place.odb; write_def build/units/place.def" > build/units/def.tcl
	openroad -no_init -exit build/units/def.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/unit_picture.py build/units/cells.csv build/units/place.def build/units/units.png

.PHONY: own_checks clock_check final_targets equiv_undecided
own_checks:
	status=0; \
	for check in scan_sim reset_sim regport_sweep clock_check final_targets equiv_undecided; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

clock_check:
	RESULTS=$(RESULTS) FLOW_HOME=$(FLOW_HOME) scripts/clock_tree_check.sh

final_targets:
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/6_final.odb --config flow/config.mk --chains $(RESULTS)/scan_chains.txt
	openroad -python -exit scripts/count_cells.py $(RESULTS)/6_final.odb

# Registers whose next state sign-off's equiv check left undecided, in its points file of the last
# full run of the same revision, decided as parity trees or by enumeration
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(wildcard $(NLDM)/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(NLDM)/$(macro).lib)
EQUIV_LEVEL = $(if $(filter $(ECO_RESULTS),$(RESULTS)),iqm_eco,iqm)
EQUIV_POINTS ?= build/signoff/$(EQUIV_LEVEL)/equiv/points.txt
EQUIV_SYNTH ?= $(if $(filter iqm_eco,$(EQUIV_LEVEL)),$(RESULTS)/6_0_synth.v,$(RESULTS)/1_2_yosys.v)
EQUIV_FINAL ?= $(RESULTS)/6_final.v

equiv_undecided:
	python3 scripts/equiv_undecided.py --points $(EQUIV_POINTS) --synth $(EQUIV_SYNTH) --final $(EQUIV_FINAL) \
	  --liberty $(EQUIV_LIBERTY)

ci:
	bash .ci/run

# Macros and power grid of revision B against revision A's routed database
.PHONY: eco_frozen_check
eco_frozen_check:
	openroad -python -exit scripts/check_frozen.py $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

include flow/eco/eco.mk
