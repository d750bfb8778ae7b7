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

# simulation of a file list with a named top, in four states and without
# cell delays: $(1) file list, $(2) top, $(3) include folder, $(4) plusargs
simulate_cells = poppy sim -nospecify -I $(3) -f $(1) --top $(2) --seed 1 $(4)

# reference of the RTL for the equivalence check: $(1) output, $(2) Liberty
# files, $(3) outputs that the netlist lacks, $(4) sources, $(5) findings
equiv_reference = gatesyn ref --top $(TOP) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  --findings $(5) --threads $(THREADS) -o $(1) $(4)

# job file of the equivalence check, written in the folder it runs in:
# $(1) job file, $(2) design.json, $(3) folder of the inputs, $(4) findings
equiv_job = tclsh $(CURDIR)/tools/equiv_job.tcl $(1) $(2) $(3) $(4)
