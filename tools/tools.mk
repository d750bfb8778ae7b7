# Commands of the four tools, for the top Makefile.

# synthesis: reads RTL_FILES, LANES, THREADS, SDC, OUT and VT_LIST from the environment
synthesize = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl

# place and route: runs one flow script, which reads IN_DB and writes OUT_DB
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# simulation of a file list with the top tb
simulate = poppy sim -f $(1) --top tb --seed $(2)

# equivalence of a netlist with the RTL, by a job file
prove_equal = eqcheck --config $(1)

tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
