# Bowfell-IQM build

FLOW_HOME ?= /opt/orfs/flow

# Placement and routing give the same database again only at the same thread count, and the
# released pair of revisions was built with 12. Keep this default so that a rebuild matches them.
NUM_CORES ?= 12

WORK_HOME ?= $(CURDIR)/build/iqm

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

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

final:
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
.PHONY: scan_sim reset_sim
SIM_BUILD ?= build/sim
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

scan_sim:
	FLOW_HOME=$(FLOW_HOME) SIM_BUILD=$(SIM_BUILD) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift_sim.sh

RTL_DIR ?= rtl

reset_sim:
	FLOW_HOME=$(FLOW_HOME) SIM_BUILD=$(SIM_BUILD) RTL_DIR=$(RTL_DIR) scripts/reset_sim.sh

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
# (one session each), netlist, SPEF and the constraints of both modes. The kit has one extraction
# rule set, so the SPEF of every corner is the flow's one extraction.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast

define handoff_views
	mkdir -p $(HANDOFF)/$(2)
	cp $(1)/6_final.gds $(1)/6_final.v constraints/func.sdc constraints/shift.sdc constraints/clocks.tcl \
	  constraints/ports.tcl $(HANDOFF)/$(2)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(1)/6_final.spef $(HANDOFF)/$(2)/$(2)_$$corner.spef && \
	  CORNER=$$corner LEF=$$([ $$corner = slow ] && echo 1 || echo 0) ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef \
	    OUT=$(HANDOFF)/$(2) NAME=$(2) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/write_views.tcl || exit 1; \
	done
endef

.PHONY: handoff handoff_iqm handoff_iqm_eco
handoff: handoff_iqm handoff_iqm_eco

handoff_iqm: final
	$(call handoff_views,$(RESULTS),iqm)

# The ECO runs again only where its inputs changed or revision B is missing.
handoff_iqm_eco: eco
	$(call handoff_views,$(ECO_RESULTS),iqm_eco)

# Where each unit's cells lie on the placed block, as a table and a picture in build/units
.PHONY: unit_placement
unit_placement:
	mkdir -p build/units
	openroad -python -exit scripts/unit_placement.py $(RESULTS)/3_place.odb build/units/cells.csv | tee build/units/units.txt
	echo "read_db $(RESULTS)/3_place.odb; write_def build/units/place.def" > build/units/def.tcl
	openroad -no_init -exit build/units/def.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/unit_picture.py build/units/cells.csv build/units/place.def build/units/units.png

.PHONY: own_checks clock_check final_targets
own_checks:
	status=0; \
	for check in scan_sim reset_sim clock_check final_targets; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

clock_check:
	RESULTS=$(RESULTS) FLOW_HOME=$(FLOW_HOME) scripts/clock_tree_check.sh

final_targets:
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/6_final.odb --config flow/config.mk --chains $(RESULTS)/scan_chains.txt
	openroad -python -exit scripts/count_cells.py $(RESULTS)/6_final.odb

ci:
	bash .ci/run

# Macros and power grid of revision B against revision A's routed database
.PHONY: eco_frozen_check
eco_frozen_check:
	openroad -python -exit scripts/check_frozen.py $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

include flow/eco/eco.mk
