# Bad input for scripts/scan_shift_sim.sh: the sixth and seventh flops of chain 0 change places in
# the chain list, so the simulation must fail at those two positions. From the repository root:
# sed -f tests/cases/scan_chains_swap.sed build/iqm/results/asap7/iqm/base/scan_chains.txt > build/sim/scan_chains_swap.txt
# make scan_sim SCAN_CHAINS=build/sim/scan_chains_swap.txt
/^chain 0 /{n;n;n;n;n;n;N;s/^\(.*\)\n\(.*\)$/\2\n\1/}
