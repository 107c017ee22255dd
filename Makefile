include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth-bank floorplan-bank pdn-bank place-bank image-bank \
        synth-top floorplan-top place-top test model clean FORCE

BANK := build/texture_bank
BANK_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
BANK_SDC := constraints/texture_bank.func.sdc

all: place-bank image-bank place-top

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its command line changes, not their
# dates. $(call stamp,FILES,COMMAND) rewrites the target only when the sum changes.
stamp = mkdir -p $(@D) && { echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BANK SYNTHESIS
synth-bank: $(BANK)/synth/synth.v

$(BANK)/synth/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BANK_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BANK)/synth/inputs.sha: $(BANK)/synth/files.f FORCE
	@$(call stamp,$(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT),$(SYNTH))

$(BANK)/synth/synth.v: $(BANK)/synth/inputs.sha
	@mkdir -p $(BANK)/reports
	$(call synthesize,texture_bank,$(BANK_SDC),$(BANK)/synth/files.f,$(BANK)/synth)

# BANK FLOORPLAN, MACROS, PINS AND SCAN FLOPS
floorplan-bank: $(BANK)/floorplan/floorplan.odb

$(BANK)/floorplan/inputs.sha: $(BANK)/synth/synth.v FORCE
	@$(call stamp,$< $(BANK_SDC) flow/platform.tcl flow/bank/floorplan.tcl flow/bank/scan.tcl,$(ROUTER))

$(BANK)/floorplan/floorplan.odb: $(BANK)/floorplan/inputs.sha
	$(call layout_stage,flow/bank/floorplan.tcl,$(@D)/floorplan.log)

# BANK POWER GRID
pdn-bank: $(BANK)/pdn/pdn.odb

$(BANK)/pdn/inputs.sha: $(BANK)/floorplan/floorplan.odb FORCE
	@$(call stamp,$< flow/platform.tcl flow/bank/pdn.tcl,$(ROUTER))

$(BANK)/pdn/pdn.odb: $(BANK)/pdn/inputs.sha
	$(call layout_stage,flow/bank/pdn.tcl,$(@D)/pdn.log)

# BANK PLACEMENT AND SCAN CHAINS
place-bank: $(BANK)/place/place.odb

$(BANK)/place/inputs.sha: $(BANK)/pdn/pdn.odb FORCE
	@$(call stamp,$< $(BANK_SDC) flow/platform.tcl flow/bank/place.tcl flow/bank/scan.tcl,$(ROUTER))

$(BANK)/place/place.odb: $(BANK)/place/inputs.sha
	$(call layout_stage,flow/bank/place.tcl,$(@D)/place.log)

# BANK PICTURE
image-bank: doc/images/texture_bank_placed.png

$(BANK)/image/inputs.sha: $(BANK)/place/place.odb FORCE
	@$(call stamp,$(BANK)/place/place.def flow/bank/image.tcl,openroad)

doc/images/texture_bank_placed.png: $(BANK)/image/inputs.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/bank/image.tcl > $(BANK)/image/image.log 2>&1 \
		|| { tail -20 $(BANK)/image/image.log; exit 1; }

# TOP LEVEL
synth-top floorplan-top place-top:
	@echo "$@: the top level's flow is not written yet" >&2
	@exit 1

# TESTS AND MODELS
test:
	@echo "test: no testbench is wired in yet" >&2
	@exit 1

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing" >&2
	@exit 1
endif

clean:
	rm -rf build/texture_bank build/texture_cache
