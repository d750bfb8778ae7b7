TOP := foehn_dec
LANES ?= 6
THREADS ?= 8
BUILD ?= build/$(TOP)
VT_LIST ?= LVT RVT SLVT
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= rtl/foehn_pkg.sv $(filter-out rtl/foehn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(TOP).sdc

include tools/tools.mk
include tools/bench.mk

export FLOW_HOME THREADS LANES VT_LIST

.PHONY: all synth floorplan macros pins fences tap pdn scan place cts route timing image clean versions FORCE
.DELETE_ON_ERROR:

all: place

# a stage is redone when the content of its inputs changes, as its hash file
# is rewritten only when the sums of its inputs differ
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_WORDS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef
STAMP_WORDS = LANES=$(LANES) VT_LIST=$(VT_LIST) RTL_FILES=$(RTL_FILES)

# synthesis

SYNTH := $(BUILD)/synth
synth: $(SYNTH)/synth.v

$(SYNTH)/inputs.hash: $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(SYNTH)/synth.v: $(SYNTH)/inputs.hash
	rm -rf $(SYNTH)/stages $(SYNTH)/hints
	OUT=$(SYNTH) SDC=$(SDC) RTL_FILES="$(RTL_FILES)" $(call synthesize,$(SYNTH)) > $(SYNTH)/synth.log 2>&1

# layout stages, each reading the database of the one before

FLOW_COMMON := flow/kit.tcl $(SDC)
STAGE_INPUT_floorplan := $(SYNTH)/synth.v
STAGE_INPUT_macros := $(BUILD)/floorplan.odb
STAGE_INPUT_pins := $(BUILD)/macros.odb
STAGE_INPUT_fences := $(BUILD)/pins.odb
STAGE_INPUT_tap := $(BUILD)/fences.odb
STAGE_INPUT_pdn := $(BUILD)/tap.odb
STAGE_INPUT_scan := $(BUILD)/pdn.odb
STAGE_INPUT_place := $(BUILD)/scan.odb
STAGE_INPUT_cts := $(BUILD)/place.odb
STAGE_INPUT_route := $(BUILD)/cts.odb
STAGES := floorplan macros pins fences tap pdn scan place cts route

define stage_rules
$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).hash: $(STAGE_INPUT_$(1)) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	IN_DB=$(STAGE_INPUT_$(1)) OUT_DB=$(BUILD)/$(1) SDC=$(SDC) \
	  $$(call layout,flow/$(1).tcl,$(BUILD)/$(1).log) > /dev/null
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

$(BUILD)/route.def: $(BUILD)/route.odb ;

# hand-off views of the routed block: netlist, abstract, parasitics, timing
# models and constraints, and the merged GDS. Each revision has its own, from
# its build folder and its constraints.

PLATFORM := $(FLOW_HOME)/platforms/asap7
SRAM_MASTERS := fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL
CORNER_slow := SS
CORNER_fast := FF
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MASTERS),$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,$(VT_LIST),$(PLATFORM)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
view_files = $(addprefix $(1)/views/$(TOP),.v .lef _slow.spef _fast.spef _slow.lib _fast.lib _func.sdc _shift.sdc .gds)

# $(1) build folder, $(2) constraints
define view_rules
$(1)/views/final.hash: $(1)/route.odb flow/final.tcl $(FLOW_COMMON) FORCE
	$$(stamp)

$(1)/views/$(TOP).v: $(1)/views/final.hash
	IN_DB=$(1)/route.odb VIEWS=$(1)/views \
	  $$(call layout,flow/final.tcl,$(1)/views/final.log) > /dev/null

$(1)/views/$(TOP).lef $(1)/views/$(TOP)_slow.spef $(1)/views/$(TOP)_fast.spef: $(1)/views/$(TOP).v ;

# timing models come from constraints without the driving cell, which would
# otherwise be counted into every arc of the model; a file that sources
# another finds its copy beside it
$(1)/views/model/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(1)/views/$(TOP)_%.lib: $(1)/views/$(TOP)_%.spef $(1)/views/model/$(TOP).sdc $(1)/views/model/$(notdir $(2)) \
  flow/views.tcl $(FLOW_COMMON) $(2)
	IN_DB=$(1)/route.odb CORNER=$$(CORNER_$$*) SDC=$(1)/views/model/$(notdir $(2)) SPEF=$$< LIBERTY=$$@ \
	  $$(call layout,flow/views.tcl,$(1)/views/liberty_$$*.log) > /dev/null

$(1)/views/$(TOP)_%.sdc: $(1)/views/$(TOP)_slow.spef flow/views.tcl $(FLOW_COMMON) $(2)
	IN_DB=$(1)/route.odb CORNER=SS SDC=$(2) SIGNOFF_MODE=$$* SPEF=$$< SDC_OUT=$$@ \
	  $$(call layout,flow/views.tcl,$(1)/views/sdc_$$*.log) > /dev/null

# the SRAM models have no layout in the kit and stay empty cells
$(1)/views/$(TOP).gds: $(1)/route.def flow/gds.py
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd def_file=$$< -rd gds_files="$(GDS_CELLS)" \
	  -rd top=$(TOP) -rd empty='fake.*' -rd out=$$@ > $(1)/views/gds.log 2>&1
endef

VIEWS := $(BUILD)/views

.PHONY: final views base-views gds
final: $(VIEWS)/$(TOP).v
views: base-views eco-views
base-views: $(call view_files,$(BUILD))
gds: $(VIEWS)/$(TOP).gds

$(eval $(call view_rules,$(BUILD),$(SDC)))

# late change: the arc read port moved on the routed base, in a build folder
# of its own, with the constraints of that revision

ECO_BUILD ?= build/$(TOP)_eco
ECO_SDC := constraints/$(TOP)_eco.sdc
ECO_CHECKS := $(ECO_BUILD)/checks

.PHONY: eco eco-views eco-report eco-equiv eco-checks check-eco check-eco-selftest
eco: $(ECO_BUILD)/views/$(TOP).gds $(ECO_BUILD)/views/$(TOP)_slow.spef $(ECO_BUILD)/views/$(TOP)_fast.spef \
  $(ECO_BUILD)/eco_report.txt
eco-views: $(call view_files,$(ECO_BUILD))

$(ECO_BUILD)/route.hash: $(BUILD)/route.odb flow/eco.tcl flow/eco_port.tcl $(FLOW_COMMON) $(ECO_SDC) FORCE
	$(stamp)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.hash
	IN_DB=$(BUILD)/route.odb OUT_DB=$(ECO_BUILD)/route SDC=$(ECO_SDC) \
	  $(call layout,flow/eco.tcl,$(ECO_BUILD)/route.log) > /dev/null

$(ECO_BUILD)/route.def: $(ECO_BUILD)/route.odb ;

$(eval $(call view_rules,$(ECO_BUILD),$(ECO_SDC)))

# cells added and moved against the bound, and every clock net of the base
# compared with the revision: its cells, their places and its wires
$(ECO_BUILD)/eco_report.txt: $(BUILD)/route.def $(ECO_BUILD)/route.def $(ECO_BUILD)/route.txt scripts/eco_report.tcl
	tclsh scripts/eco_report.tcl $(BUILD)/route.def $(ECO_BUILD)/route.def $(ECO_BUILD)/route.txt $@.new \
	  > $(ECO_BUILD)/eco_report.log 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(ECO_BUILD)/eco_report.log; \
	  mv -f $@.new $@; exit $$status
eco-report: $(ECO_BUILD)/eco_report.txt

check-eco: $(BUILD)/route.def $(ECO_BUILD)/route.def $(ECO_BUILD)/route.txt scripts/eco_report.tcl
	@mkdir -p $(ECO_CHECKS)
	$(call run_check,eco,tclsh scripts/eco_report.tcl $(BUILD)/route.def $(ECO_BUILD)/route.def \
	  $(ECO_BUILD)/route.txt $(ECO_CHECKS)/eco_report.txt)

# the revision with the first clock buffer moved tenfold east of its place
check-eco-selftest: $(BUILD)/route.def $(ECO_BUILD)/route.def $(ECO_BUILD)/route.txt scripts/eco_report.tcl
	@mkdir -p $(ECO_CHECKS)/damaged
	sed -e '0,/^\( *- clkbuf_[^ ]* [^ ]* .*PLACED ( \)\([0-9]*\) /s//\1\20 /' $(ECO_BUILD)/route.def \
	  > $(ECO_CHECKS)/damaged/route.def
	$(call expect_failure,eco_selftest,tclsh scripts/eco_report.tcl $(BUILD)/route.def $(ECO_CHECKS)/damaged/route.def \
	  $(ECO_BUILD)/route.txt $(ECO_CHECKS)/damaged/eco_report.txt,"clock.tree")

# equivalence of the revision's netlist with the unchanged RTL
eco-equiv: $(ECO_BUILD)/route.odb
	$(MAKE) equiv EQUIV_DB=$(ECO_BUILD)/route.odb CHECKS=$(ECO_CHECKS)

# the project's own checks that judge the revision's database
eco-checks: $(ECO_BUILD)/route.odb
	@status=0; \
	$(MAKE) -k check-eco eco-equiv CHECKS=$(ECO_CHECKS) || status=1; \
	$(MAKE) -k scan-shift check-vt SIGNOFF_DB=$(ECO_BUILD)/route.odb CHECKS=$(ECO_CHECKS) || status=1; \
	exit $$status

# reports

timing: $(BUILD)/reports/timing_func.txt $(BUILD)/reports/timing_shift.txt

$(BUILD)/reports/timing_%.txt: $(BUILD)/place.odb flow/report_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	IN_DB=$(BUILD)/place.odb SDC=$(SDC) SIGNOFF_MODE=$* REPORT=$@ \
	  $(call layout,flow/report_timing.tcl,$(BUILD)/reports/timing_$*.log) > /dev/null

# cells from the synthesized netlist to the routed block, by the stage that
# added them and their kind; fails unless the rows sum to the routed count
.PHONY: cell-breakdown
cell-breakdown: $(BUILD)/reports/cells.txt

$(BUILD)/reports/cells.txt: $(foreach stage,floorplan scan place cts route,$(BUILD)/$(stage).odb) scripts/cell_breakdown.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_breakdown.tcl $@.new $(BUILD)/route.txt \
	  $(foreach stage,floorplan scan place cts route,$(BUILD)/$(stage).def) > $(BUILD)/reports/cells.log 2>&1; \
	  status=$$?; cat $(BUILD)/reports/cells.log; mv -f $@.new $@; exit $$status

# picture of the routed block for the README: cell density, macros and
# fences drawn from the DEF, since at this scale the layout viewer draws no
# standard cell and any wire layer covers the placement
image: doc/images/layout.png

doc/images/layout.png: $(BUILD)/route.def scripts/draw_placement.py
	IMAGE_WIDTH=800 python3 scripts/draw_placement.py $(BUILD)/route.def $@ > $(BUILD)/image.log 2>&1

versions:
	@$(tool_versions)

# whole sign-off: both revisions rebuilt from the sources to GDS, the
# project's own checks on each routed database, and the sign-off command on
# the base and then on the late change. Every part always runs, and any one
# failing fails the target.
# A recipe line that names $(MAKE) runs even under make -n, so the sign-off
# runs sit in a target of their own, which a dry run only prints.
.PHONY: signoff signoff-runs
signoff: views
	@status=0; \
	$(MAKE) -k own-checks SIGNOFF_DB=$(BUILD)/route.odb || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) signoff-runs || status=1; \
	exit $$status

# The command takes the release bars and the record in runs of their own
# (given both, it refuses: a release compares its figures with the record),
# so each revision gets a whole run that writes its figures to
# runs/signoff.csv and then a release run, under which an open item fails.
# Each prints its verdict line as it ends. SIGNOFF_JOBS sets the command's
# cores: without it, the late change's whole run of run record 23 ran its
# two single-core timing audits one after the other, and at 12 the run of
# run record 24 ran them side by side.
SIGNOFF_JOBS ?= 12
signoff-runs:
	@status=0; \
	for config in $(TOP) $(TOP)_eco; do \
	  signoff run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$$config || status=1; \
	  signoff run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$${config}_release || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# checks of CI and the project's own sign-off checks

CHECKS ?= $(BUILD)/checks
PLACED_DB ?= $(BUILD)/place.odb
CTS_DB ?= $(BUILD)/cts.odb
# the database whose netlist and cells the sign-off checks judge; the routed
# one, $(BUILD)/route.odb, once routing is part of every build
SIGNOFF_DB ?= $(PLACED_DB)
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))
SLOW_LIBERTY := $(foreach vt,$(VT_LIST),$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(KIT_LIB)/$(macro).lib)

.PHONY: ci-checks own-checks check-selftests check-placed check-placed-func check-placed-shift \
  check-placed-selftest check-floorplan check-floorplan-selftest equiv equiv-selftest scan-shift scan-shift-selftest \
  control-x control-x-rtl control-x-synth control-x-selftest \
  check-vt check-vt-selftest check-clock-tree check-clock-tree-selftest

ci-checks: check-placed equiv check-floorplan check-bench-lists
own-checks: scan-shift control-x check-vt check-floorplan check-clock-tree bench-probes bench-rev
check-selftests: check-placed-selftest check-floorplan-selftest equiv-selftest scan-shift-selftest \
  control-x-selftest check-vt-selftest check-clock-tree-selftest check-eco-selftest budget-selftest \
  bench-rev-selftest check-bench-lists-selftest

# A check passes when its command ends with 0, prints at least one PASS line
# and no FAIL line, so a crash or a script that stops early fails.
# $(1) name, $(2) command
define run_check
	@mkdir -p $(CHECKS)
	@echo "check $(1)"
	@( $(2) ) > $(CHECKS)/$(1).txt 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS)/$(1).txt; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(CHECKS)/$(1).txt || grep -q '^FAIL ' $(CHECKS)/$(1).txt; then \
	    echo "FAIL $(1) (exit $$status, log $(CHECKS)/$(1).txt)"; exit 1; fi
endef

# A self-test passes when the check fails on its damaged input, with a FAIL
# line on each of the words given (a dot for a space).
# $(1) name, $(2) command, $(3) words
define expect_failure
	@mkdir -p $(CHECKS)
	@echo "self-test $(1)"
	@( $(2) ) > $(CHECKS)/$(1).txt 2>&1; status=$$?; grep -E '^FAIL ' $(CHECKS)/$(1).txt; \
	  if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed its damaged input"; exit 1; fi; \
	  for words in $(3); do \
	    if ! grep -q "^FAIL .*$$words" $(CHECKS)/$(1).txt; then echo "FAIL $(1): no FAIL line on $$words"; exit 1; fi; \
	  done; \
	  echo "PASS $(1): the check failed its damaged input (exit $$status)"
endef

# placed design: constraints in both modes, macros, supply

check-placed: check-placed-func check-placed-shift

check-placed-func check-placed-shift: check-placed-%: $(PLACED_DB) $(SDC) scripts/check_placed.tcl
	$(call run_check,placed_$*,IN_DB=$(PLACED_DB) SDC=$(SDC) SIGNOFF_MODE=$* \
	  $(call layout,scripts/check_placed.tcl,$(CHECKS)/placed_$*.log))

# a macro moved onto another, a cut supply pin, the status output delays
# dropped and a port that does not exist
check-placed-selftest: $(PLACED_DB) $(SDC) scripts/check_placed.tcl scripts/damage_layout.tcl
	@mkdir -p $(CHECKS)/damaged
	IN_DB=$(PLACED_DB) OUT_DB=$(CHECKS)/damaged/placed DAMAGE="overlap_macro cut_supply" \
	  $(call layout,scripts/damage_layout.tcl,$(CHECKS)/damaged/placed.log) > /dev/null
	sed -e '/\$$status_outputs$$/d' $(SDC) > $(CHECKS)/damaged/placed.sdc
	echo 'set_false_path -hold -from [get_ports {score_valid score_nothing}]' >> $(CHECKS)/damaged/placed.sdc
	$(call expect_failure,placed_selftest,IN_DB=$(CHECKS)/damaged/placed.odb SDC=$(CHECKS)/damaged/placed.sdc \
	  SIGNOFF_MODE=func $(call layout,scripts/check_placed.tcl,$(CHECKS)/placed_selftest.log),\
	  "match.nothing" "unconstrained.endpoints" "macro.placement" "supply.pins")

# floorplan and scan targets

check-floorplan: $(PLACED_DB) $(SYNTH)/synth.v scripts/check_floorplan.tcl scripts/scan_trace.tcl flow/tap.tcl
	$(call run_check,floorplan,IN_DB=$(PLACED_DB) SYNTH_NETLIST=$(SYNTH)/synth.v \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/floorplan.log))

# a macro turned R180, score_valid on the south half of the east edge, a
# ring input on the south half of the west edge, a cell inside a macro
# keep-out and a chain cut in the middle
check-floorplan-selftest: $(PLACED_DB) $(SYNTH)/synth.v scripts/check_floorplan.tcl scripts/damage_layout.tcl
	@mkdir -p $(CHECKS)/damaged
	IN_DB=$(PLACED_DB) OUT_DB=$(CHECKS)/damaged/floorplan DAMAGE="rotate_macro move_pin move_ring_pin crowd_macro cut_chain" \
	  $(call layout,scripts/damage_layout.tcl,$(CHECKS)/damaged/floorplan.log) > /dev/null
	$(call expect_failure,floorplan_selftest,IN_DB=$(CHECKS)/damaged/floorplan.odb SYNTH_NETLIST=$(SYNTH)/synth.v \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/floorplan_selftest.log),\
	  "macro.orientation" "pin.sides" "ring.pins" "macro.keep-outs" "scan.chains")

# equivalence of the placed netlist with the RTL. The checker refuses paths
# through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one below. The scan outputs, tied low in the RTL, are left
# out of both sides, and scan_en is held low.

EQUIV := $(CHECKS)/equiv
EQUIV_DB ?= $(PLACED_DB)

$(EQUIV)/in/ref.v: $(RTL_FILES) tools/tools.mk
	@mkdir -p $(@D)
	$(call equiv_reference,$@,$(SLOW_LIBERTY),scan_out,$(RTL_FILES),$(EQUIV)/in/ref.findings) \
	  > $(EQUIV)/reference.log 2>&1

$(EQUIV)/in/net.v: $(EQUIV_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$(EQUIV_DB) NETLIST=$@ REMOVE_PORTS='scan_out*' REMOVE_PHYSICAL=1 \
	  $(call layout,scripts/write_netlist.tcl,$(EQUIV)/netlist.log) > /dev/null

$(EQUIV)/in/hints/ladder.txt: $(SYNTH)/synth.v
	rm -rf $(EQUIV)/in/hints
	@mkdir -p $(EQUIV)/in
	cp -r $(SYNTH)/hints $(EQUIV)/in/hints

# $(1) folder of the job, $(2) wall time budget in seconds
define write_job
cd "$$(realpath $(1))" && EQUIV_LIBERTY="$(realpath $(SLOW_LIBERTY))" EQUIV_CONSTANTS="scan_en=0" \
  EQUIV_RESET_CYCLES=4 EQUIV_WALL_SECONDS=$(2) EQUIV_THREADS=$(THREADS) \
  $(call equiv_job,job.yaml,$(CURDIR)/design.json,in,in/ref.findings)
endef

$(EQUIV)/job.yaml: $(EQUIV)/in/ref.v $(EQUIV)/in/net.v $(EQUIV)/in/hints/ladder.txt design.json tools/equiv_job.tcl
	$(call write_job,$(EQUIV),900)

# $(1) folder of the job, $(2) what is compared
define prove_in
cd "$$(realpath $(1))" && { $(call prove_equal,job.yaml) > run.log 2>&1; status=$$?; tail -n 3 run.log; \
  if [ $$status -eq 0 ]; then echo "PASS equivalence of $(2) with the RTL"; \
  else echo "FAIL equivalence of $(2) with the RTL (exit $$status)"; fi; exit $$status; }
endef

equiv: $(EQUIV)/job.yaml
	$(call run_check,equiv,$(call prove_in,$(EQUIV),$(EQUIV_DB)))

# the same inputs with one AND gate of the netlist turned into an OR. A fault
# may end without an answer, which fails too, so the budget is shorter here.
equiv-selftest: $(EQUIV)/job.yaml
	rm -rf $(CHECKS)/equiv_selftest
	@mkdir -p $(CHECKS)/equiv_selftest/in
	cp $(EQUIV)/in/ref.v $(EQUIV)/in/ref.v.boxes $(EQUIV)/in/ref.findings $(CHECKS)/equiv_selftest/in
	cp -rl $(EQUIV)/in/hints $(CHECKS)/equiv_selftest/in/hints
	sed -e '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV)/in/net.v > $(CHECKS)/equiv_selftest/in/net.v
	$(call write_job,$(CHECKS)/equiv_selftest,300)
	$(call expect_failure,equiv_selftest,$(call prove_in,$(CHECKS)/equiv_selftest,a netlist with an AND made OR),\
	  "equivalence.of")

# scan shift through every chain at 100 MHz, on the netlist of SIGNOFF_DB

SCAN_SHIFT := $(CHECKS)/scan_shift_$(basename $(notdir $(SIGNOFF_DB)))

$(CHECKS)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(KIT_MODELS) $@

$(SCAN_SHIFT)/netlist.v: $(SIGNOFF_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$(SIGNOFF_DB) NETLIST=$@ REMOVE_PHYSICAL=1 \
	  $(call layout,scripts/write_netlist.tcl,$(SCAN_SHIFT)/netlist.log) > /dev/null

$(SCAN_SHIFT)/scan_chains.svh: $(SIGNOFF_DB) scripts/scan_table.tcl scripts/scan_trace.tcl
	@mkdir -p $(@D)
	IN_DB=$(SIGNOFF_DB) CHAIN_TABLE=$@ $(call layout,scripts/scan_table.tcl,$(SCAN_SHIFT)/table.log) > /dev/null

$(SCAN_SHIFT)/files.f: $(SCAN_SHIFT)/netlist.v $(CHECKS)/cells.v $(MACRO_MODELS)
	printf '%s\n' $(CURDIR)/scripts/scan_shift_tb.sv $(CURDIR)/$(SCAN_SHIFT)/netlist.v \
	  $(CURDIR)/$(CHECKS)/cells.v $(addprefix $(CURDIR)/,$(MACRO_MODELS)) > $@

scan-shift: $(SCAN_SHIFT)/files.f $(SCAN_SHIFT)/scan_chains.svh scripts/scan_shift_tb.sv
	$(call run_check,scan_shift,cd $(SCAN_SHIFT) && $(call simulate_cells,files.f,scan_shift_tb,.))

# the same netlist against a chain table in which chain 0 is one flop longer
scan-shift-selftest: $(SCAN_SHIFT)/files.f $(SCAN_SHIFT)/scan_chains.svh scripts/scan_shift_tb.sv
	@mkdir -p $(SCAN_SHIFT)/selftest
	first=$$(sed -n "s/.*CHAIN_LENGTH.*'{\([0-9]*\),.*/\1/p" $(SCAN_SHIFT)/scan_chains.svh); \
	  sed -e "/CHAIN_LENGTH/s/'{$$first,/'{$$((first + 1)),/" $(SCAN_SHIFT)/scan_chains.svh \
	  > $(SCAN_SHIFT)/selftest/scan_chains.svh
	$(call expect_failure,scan_shift_selftest,cd $(SCAN_SHIFT)/selftest && \
	  $(call simulate_cells,../files.f,scan_shift_tb,.),"scan.chain.0:")

# The testbench with its probes built in. The probes read signals inside the
# design for the phase monitor and the checks at the memory pins, so the
# sign-off bench leaves them out. Every run of design.json, and the workload
# on seeds 2 to 6 for the monitor.

BENCH_PROBES := $(BUILD)/bench_probes
BENCH_FILES := $(shell tclsh scripts/bench_list.tcl design.json files)
BENCH_FILES_STATUS := $(.SHELLSTATUS)
BENCH_RUNS := $(shell tclsh scripts/bench_list.tcl design.json runs) \
  +test=workload,+seed=2 +test=workload,+seed=3 +test=workload,+seed=4 +test=workload,+seed=5 +test=workload,+seed=6
BENCH_RUNS_STATUS := $(.SHELLSTATUS)

# An unreadable design.json would leave both lists short and a smaller bench
# built and run, so the build and the runs fail on it instead.
bench_lists_read = if [ "$(BENCH_FILES_STATUS) $(BENCH_RUNS_STATUS)" != "0 0" ]; then \
  echo "FAIL bench files and runs not read from design.json"; exit 1; fi

.PHONY: bench-probes
BENCH_PROBE_FILES := tb/foehn_probes.sv tb/foehn_budget.sv

# $(1) folder, $(2) RTL files
define build_bench
	@$(bench_lists_read)
	@mkdir -p $(1)
	$(call verilate_bench,$(1),foehn_tb,--assert --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -j $(THREADS) -Itb -Irtl $(CHECKS)/cells.v $(MACRO_MODELS) $(2) $(filter-out tb/foehn_tb.sv,$(BENCH_FILES)) \
	  $(BENCH_PROBE_FILES) tb/foehn_tb.sv) > $(1)/build.log 2>&1
endef

$(BENCH_PROBES)/bench: $(RTL_FILES) $(BENCH_FILES) $(BENCH_PROBE_FILES) $(MACRO_MODELS) $(CHECKS)/cells.v design.json \
  scripts/bench_list.tcl
	$(call build_bench,$(BENCH_PROBES),$(RTL_FILES))

# a run passes on its BENCH PASS line with no BENCH FAIL and no failed assertion
bench_log_passed = grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $$log

bench-probes: $(BENCH_PROBES)/bench
	$(call run_check,bench_probes,$(bench_lists_read); status=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_PROBES)/$$(echo $$run | tr -c 'a-z0-9\n' _).log; \
	  $(BENCH_PROBES)/bench $$(echo $$run | tr , " ") +period_ns=1.176 > $$log 2>&1; \
	  if $(bench_log_passed); then \
	    echo "PASS bench with probes $$run"; else echo "FAIL bench with probes $$run (log $$log)"; status=1; fi; \
	  grep -h '^FIGURE' $$log | sed "s/^/  $$run /"; done; exit $$status)

# workload on seeds 2 to 40, beyond the runs of design.json; seeds 8, 11 and 24
# fail and are listed as misses in the README
WORKLOAD_SEEDS ?= $(shell seq 2 40)

.PHONY: bench-seeds
bench-seeds: $(BENCH_PROBES)/bench
	$(call run_check,bench_seeds,status=0; for seed in $(WORKLOAD_SEEDS); do \
	  log=$(BENCH_PROBES)/workload_seed_$$seed.log; \
	  $(BENCH_PROBES)/bench +test=workload +seed=$$seed +period_ns=1.176 > $$log 2>&1; \
	  if $(bench_log_passed); then \
	    echo "PASS workload seed $$seed"; else echo "FAIL workload seed $$seed (log $$log)"; \
	    grep -m 1 '^ERROR' $$log; status=1; fi; done; exit $$status)

# Memory budget of the workload against a frame of 565 cycles, on seeds 1 to
# 6 at the LANES given. Each LANES has its own bench folder, built from a copy
# of the top whose LANES default is set, as the bench does not pass it down.

BUDGET := $(BUILD)/budget_lanes$(LANES)
BUDGET_SEEDS ?= 1 2 3 4 5 6
BUDGET_RTL := $(patsubst rtl/$(TOP).sv,$(BUDGET)/$(TOP).sv,$(RTL_FILES))

.PHONY: budget budget-selftest
$(BUDGET)/$(TOP).sv: rtl/$(TOP).sv
	@mkdir -p $(@D)
	sed -e 's/^\(  parameter int LANES = \)[0-9]*$$/\1$(LANES)/' $< > $@.new
	grep -q '^  parameter int LANES = $(LANES)$$' $@.new
	mv -f $@.new $@

$(BUDGET)/bench: $(BUDGET_RTL) $(BENCH_FILES) $(BENCH_PROBE_FILES) $(MACRO_MODELS) $(CHECKS)/cells.v design.json
	$(call build_bench,$(BUDGET),$(BUDGET_RTL))

budget: $(BUDGET)/bench scripts/budget_table.py
	@status=0; for seed in $(BUDGET_SEEDS); do \
	  log=$(BUDGET)/workload_seed$$seed.log; \
	  $(BUDGET)/bench +test=workload +seed=$$seed +period_ns=1.176 > $$log 2>&1; \
	  if $(bench_log_passed); then \
	    echo "PASS workload seed $$seed, LANES $(LANES)"; else echo "FAIL workload seed $$seed, LANES $(LANES) (log $$log)"; status=1; fi; \
	  grep -h '^budget run\|^FIGURE relax_per_cycle' $$log | sed "s/^/  /"; done; \
	python3 scripts/budget_table.py $(foreach seed,$(BUDGET_SEEDS),$(BUDGET)/workload_seed$(seed).log) \
	  > $(BUDGET)/table.txt 2>&1 || status=1; cat $(BUDGET)/table.txt; exit $$status

# the walk reads of the token banks left uncounted, as by a probe that lost its signal
budget-selftest: $(BUDGET)/bench
	$(call expect_failure,budget_selftest,$(BUDGET)/bench +test=workload +seed=1 +period_ns=1.176 +budget_drop=token_walk \
	  > $(CHECKS)/budget_selftest.log 2>&1; grep -q '^BENCH PASS' $(CHECKS)/budget_selftest.log && exit 0; \
	  sed -n 's/^ERROR.*budget: /FAIL budget: /p' $(CHECKS)/budget_selftest.log; exit 1,"counter.token_walk" "at.the.macro.pins")

# Directed runs of the revision plan on their own top (tb/foehn_rev_tb.sv), which reuses the
# locked model, workload, memories and score source and sees the token banks at their pins.
# bench-rev-selftest runs each with a fault of the bench's own that must fail it.

BENCH_REV := $(BUILD)/bench_rev
BENCH_REV_FILES := tb/foehn_model.sv tb/foehn_workload.sv tb/foehn_score_source.sv tb/foehn_arc_memory.sv \
  tb/foehn_bp_memory.sv tb/foehn_ring_check.sv tb/foehn_rev_probes.sv tb/foehn_rev_tb.sv
BENCH_REV_TESTS := stale_tags signature stream_credit base_change resets epsilon_lines late_fill epsilon_bound \
  epsilon_prune utterance_lines end_loading end_release lowest_bin
BENCH_REV_FAULTS := stale_tags:stale_tags signature:signature stream_credit:credit base_change:base_change \
  resets:resets epsilon_lines:epsilon_lines late_fill:late_fill signature:start_gap epsilon_bound:epsilon_miss \
  epsilon_bound:epsilon_late epsilon_prune:epsilon_prune utterance_lines:utterance_lines \
  utterance_lines:reset_lines end_loading:end_loading end_release:end_release lowest_bin:lowest_bin

.PHONY: bench-rev bench-rev-selftest
$(BENCH_REV)/bench: $(RTL_FILES) $(BENCH_REV_FILES) $(MACRO_MODELS) $(CHECKS)/cells.v
	@mkdir -p $(@D)
	$(call verilate_bench,$(BENCH_REV),foehn_rev_tb,--assert --timescale 1ns/1ps --x-initial unique \
	  --x-assign unique -j $(THREADS) -Itb -Irtl $(CHECKS)/cells.v $(MACRO_MODELS) $(RTL_FILES) \
	  $(BENCH_REV_FILES)) > $(BENCH_REV)/build.log 2>&1

bench-rev: $(BENCH_REV)/bench
	$(call run_check,bench_rev,status=0; for test in $(BENCH_REV_TESTS); do \
	  log=$(BENCH_REV)/$$test.log; start=$$(date +%s); \
	  $(BENCH_REV)/bench +test=$$test +period_ns=1.176 > $$log 2>&1; \
	  if $(bench_log_passed); then \
	    echo "PASS $$test ($$(( $$(date +%s) - start )) s)"; \
	  else echo "FAIL $$test (log $$log)"; grep -m 5 '^ERROR' $$log; status=1; fi; done; exit $$status)

bench-rev-selftest: $(BENCH_REV)/bench
	$(call run_check,bench_rev_selftest,status=0; for pair in $(BENCH_REV_FAULTS); do \
	  test=$${pair%%:*}; fault=$${pair##*:}; log=$(BENCH_REV)/$$test.$$fault.fault.log; \
	  $(BENCH_REV)/bench +test=$$test +fault=$$fault +period_ns=1.176 > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then echo "PASS $$test fails with the fault $$fault"; grep -m 1 '^ERROR' $$log; \
	  else echo "FAIL $$test passes with the fault $$fault (log $$log)"; status=1; fi; done; exit $$status)

# the sign-off configurations' revision bench against the lists above; the
# late fill test is left out there, as its probe sits in the arc cache
BENCH_LIST_CHECK = python3 scripts/check_bench_lists.py --top foehn_rev_tb --files "$(BENCH_REV_FILES)" \
  --tests "$(BENCH_REV_TESTS)" --leave-out late_fill

.PHONY: check-bench-lists check-bench-lists-selftest
check-bench-lists: scripts/check_bench_lists.py signoff/$(TOP).toml signoff/$(TOP)_eco.toml
	$(call run_check,bench_lists,$(BENCH_LIST_CHECK) signoff/$(TOP).toml signoff/$(TOP)_eco.toml)

# one test and one file dropped from a copy
check-bench-lists-selftest: scripts/check_bench_lists.py signoff/$(TOP)_eco.toml
	@mkdir -p $(CHECKS)
	sed -e 's/ "+test=resets",//' -e 's/ "tb\/foehn_ring_check.sv",//' signoff/$(TOP)_eco.toml > $(CHECKS)/damaged_lists.toml
	$(call expect_failure,bench_lists_selftest,$(BENCH_LIST_CHECK) $(CHECKS)/damaged_lists.toml,files tests)

# control outputs known after reset, in the RTL and the synthesized netlist

CONTROL_X := $(CHECKS)/control_x

$(CONTROL_X)/rtl/files.f: $(RTL_FILES) $(MACRO_MODELS) $(CHECKS)/cells.v
	@mkdir -p $(@D)
	printf '%s\n' $(CURDIR)/scripts/control_x_tb.sv $(addprefix $(CURDIR)/,$(RTL_FILES) $(MACRO_MODELS)) \
	  $(CURDIR)/$(CHECKS)/cells.v > $@

$(CONTROL_X)/synth/files.f: $(SYNTH)/synth.v $(MACRO_MODELS) $(CHECKS)/cells.v
	@mkdir -p $(@D)
	printf '%s\n' $(CURDIR)/scripts/control_x_tb.sv $(CURDIR)/$(SYNTH)/synth.v \
	  $(addprefix $(CURDIR)/,$(MACRO_MODELS)) $(CURDIR)/$(CHECKS)/cells.v > $@

control-x: control-x-rtl control-x-synth

control-x-rtl control-x-synth: control-x-%: $(CONTROL_X)/%/files.f scripts/control_x_tb.sv
	$(call run_check,control_x_$*,cd $(CONTROL_X)/$* && $(call simulate_cells,files.f,control_x_tb,.))

# both resets unknown throughout
control-x-selftest: $(CONTROL_X)/rtl/files.f $(CONTROL_X)/synth/files.f scripts/control_x_tb.sv
	$(call expect_failure,control_x_rtl_selftest,cd $(CONTROL_X)/rtl && \
	  $(call simulate_cells,files.f,control_x_tb,.,+unknown_reset),"score_ready.unknown")
	$(call expect_failure,control_x_synth_selftest,cd $(CONTROL_X)/synth && \
	  $(call simulate_cells,files.f,control_x_tb,.,+unknown_reset),"score_ready.unknown")

# share of SLVT cells

check-vt: $(SIGNOFF_DB) scripts/check_vt.tcl
	$(call run_check,vt,IN_DB=$(SIGNOFF_DB) $(call layout,scripts/check_vt.tcl,$(CHECKS)/vt.log))

# every RVT cell swapped to SLVT
check-vt-selftest: $(SIGNOFF_DB) scripts/check_vt.tcl scripts/damage_layout.tcl
	@mkdir -p $(CHECKS)/damaged
	IN_DB=$(SIGNOFF_DB) OUT_DB=$(CHECKS)/damaged/vt DAMAGE=slvt \
	  $(call layout,scripts/damage_layout.tcl,$(CHECKS)/damaged/vt.log) > /dev/null
	$(call expect_failure,vt_selftest,IN_DB=$(CHECKS)/damaged/vt.odb \
	  $(call layout,scripts/check_vt.tcl,$(CHECKS)/vt_selftest.log),"SLVT.share")

# trial timing of the routed base against the late change's budgets and
# pin positions, with the change's own moves, on a copy in memory; a report,
# not a pass or fail
.PHONY: late-trial
late-trial: $(BUILD)/route.odb scripts/late_trial.tcl flow/eco_port.tcl $(ECO_SDC)
	@mkdir -p $(CHECKS)
	IN_DB=$(BUILD)/route.odb SDC=$(ECO_SDC) REPORT=$(CHECKS)/late_trial.txt \
	  $(call layout,scripts/late_trial.tcl,$(CHECKS)/late_trial.log) > /dev/null
	cat $(CHECKS)/late_trial.txt

# skew and insertion delay of both clock trees

check-clock-tree: $(CTS_DB) $(SDC) scripts/check_clock_tree.tcl
	$(call run_check,clock_tree,IN_DB=$(CTS_DB) SDC=$(SDC) SIGNOFF_MODE=func \
	  $(call layout,scripts/check_clock_tree.tcl,$(CHECKS)/clock_tree.log))

# the placed database, which has no tree yet
check-clock-tree-selftest: $(PLACED_DB) $(SDC) scripts/check_clock_tree.tcl
	$(call expect_failure,clock_tree_selftest,IN_DB=$(PLACED_DB) SDC=$(SDC) SIGNOFF_MODE=func \
	  $(call layout,scripts/check_clock_tree.tcl,$(CHECKS)/clock_tree_selftest.log),"core_clk.tree" "ring_clk.tree")
