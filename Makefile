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

signoff: final
	signoff run signoff/iqm.toml -j $(NUM_CORES)

ci:
	bash .ci/run
