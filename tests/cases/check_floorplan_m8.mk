# Bad input for scripts/check_floorplan.py: its routing-layer check must fail. From the repository root, after make place:
# openroad -python -exit scripts/check_floorplan.py --odb build/iqm/results/asap7/iqm/base/3_place.odb --config tests/cases/check_floorplan_m8.mk --chains build/iqm/results/asap7/iqm/base/scan_chains.txt
export MAX_ROUTING_LAYER = M8
