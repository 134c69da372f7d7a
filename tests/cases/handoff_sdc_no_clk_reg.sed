# Bad input for make handoff_check: the hand-off SDC loses its clk_reg clock, so reading it must fail.
# From the repository root, after make handoff:
# sed -f tests/cases/handoff_sdc_no_clk_reg.sed build/handoff/iqm/iqm_func.sdc > build/handoff/iqm_func_no_clk_reg.sdc
# make handoff_check HANDOFF_NAMES=iqm HANDOFF_CHECK_SDC=build/handoff/iqm_func_no_clk_reg.sdc
/^create_clock -name clk_reg /d
