# Bowfell-IQM build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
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
SCAN_NETLIST ?= $(WORK_HOME)/results/asap7/iqm/base/6_final.v
SCAN_CHAINS ?= $(WORK_HOME)/results/asap7/iqm/base/scan_chains.txt

scan_sim:
	FLOW_HOME=$(FLOW_HOME) SIM_BUILD=$(SIM_BUILD) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift_sim.sh

reset_sim:
	FLOW_HOME=$(FLOW_HOME) SIM_BUILD=$(SIM_BUILD) scripts/reset_sim.sh

early: place
	signoff run signoff/iqm.toml --early $(WORK_HOME)/results/asap7/iqm/base/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# The sign-off command, then the project's own checks on the same database. Every step runs, and
# the target fails if any of them failed.
RESULTS = $(WORK_HOME)/results/asap7/iqm/base

signoff: final
	status=0; \
	signoff run signoff/iqm.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status

# Hand-off views of the routed block in build/handoff: GDS, abstract LEF, Liberty of each corner
# (one session each), netlist, SPEF and the constraints of both modes.
HANDOFF = build/handoff

.PHONY: handoff
handoff: final
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF)/
	cp constraints/func.sdc constraints/shift.sdc constraints/clocks.tcl constraints/ports.tcl $(HANDOFF)/
	CORNER=slow LEF=1 ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/write_views.tcl
	CORNER=fast ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/write_views.tcl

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
