TOP := foehn_dec
LANES ?= 8
THREADS ?= 8
BUILD ?= build/$(TOP)
VT_LIST ?= LVT RVT SLVT
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= rtl/foehn_pkg.sv $(filter-out rtl/foehn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(TOP).sdc

include tools/tools.mk

export FLOW_HOME THREADS LANES VT_LIST

.PHONY: all synth floorplan macros pins fences tap pdn scan place timing image clean versions FORCE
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
STAGES := floorplan macros pins fences tap pdn scan place

define stage_rules
$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).hash: $(STAGE_INPUT_$(1)) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	IN_DB=$(STAGE_INPUT_$(1)) OUT_DB=$(BUILD)/$(1) SDC=$(SDC) \
	  $$(call layout,flow/$(1).tcl,$(BUILD)/$(1).log) > /dev/null
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# reports

timing: $(BUILD)/reports/timing_func.txt $(BUILD)/reports/timing_shift.txt

$(BUILD)/reports/timing_%.txt: $(BUILD)/place.odb flow/report_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	IN_DB=$(BUILD)/place.odb SDC=$(SDC) SIGNOFF_MODE=$* REPORT=$@ \
	  $(call layout,flow/report_timing.tcl,$(BUILD)/reports/timing_$*.log) > /dev/null

image: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$(BUILD)/place.def IMAGE=$@ \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)
