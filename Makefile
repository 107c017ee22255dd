include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth-bank floorplan-bank pdn-bank place-bank cts-bank global-route-bank route-bank eco-bank \
        check-bank-clocks check-bank-clocks-fault gds-bank abstract-bank image-bank image-bank-routed \
        synth-top floorplan-top place-top test model clean FORCE

BANK := build/texture_bank
BANK_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
BANK_SDC := constraints/texture_bank.func.sdc

all: flow-bank image-bank image-bank-routed flow-top image-top image-top-routed pin-order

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
	@$(call stamp,$< $(BANK_SDC) flow/platform.tcl flow/bank/place.tcl flow/bank/scan.tcl $(wildcard tools/hooks/estimates.tcl),$(ROUTER))

$(BANK)/place/place.odb: $(BANK)/place/inputs.sha
	$(call layout_stage,flow/bank/place.tcl,$(@D)/place.log)

# BANK CLOCK TREE
cts-bank: $(BANK)/cts/cts.odb

$(BANK)/cts/inputs.sha: $(BANK)/place/place.odb FORCE
	@$(call stamp,$< $(BANK_SDC) flow/platform.tcl flow/bank/cts.tcl flow/bank/clock_report.tcl flow/bank/scan.tcl $(wildcard tools/hooks/estimates.tcl tools/hooks/bank_repair_settings.tcl),$(ROUTER) $(CTS_ARGS))

$(BANK)/cts/cts.odb: $(BANK)/cts/inputs.sha
	$(call layout_stage,flow/bank/cts.tcl,$(@D)/cts.log)

# BANK GLOBAL ROUTE
global-route-bank: $(BANK)/global_route/global_route.odb

$(BANK)/global_route/inputs.sha: $(BANK)/cts/cts.odb FORCE
	@$(call stamp,$< $(BANK_SDC) flow/platform.tcl flow/bank/global_route.tcl flow/bank/clock_report.tcl flow/bank/congestion.tcl $(wildcard tools/hooks/estimates.tcl tools/hooks/bank_repair_settings.tcl),$(ROUTER))

$(BANK)/global_route/global_route.odb: $(BANK)/global_route/inputs.sha
	$(call layout_stage,flow/bank/global_route.tcl,$(@D)/global_route.log)

# BANK DETAILED ROUTE AND FILL
# The bank's global route still overflows in the band under its inner data macros, so the
# route is forced within this time limit (s) and the stage check holds the result to
# signoff/pending. Set it empty to stop at the global route instead.
export ROUTE_DESPITE_OVERFLOW ?= 1500
route-bank: $(BANK)/final/texture_bank.odb

$(BANK)/final/inputs.sha: $(BANK)/global_route/global_route.odb FORCE
	@$(call stamp,$< $(BANK_SDC) flow/platform.tcl flow/bank/route.tcl flow/bank/clock_report.tcl,$(ROUTER) $(ROUTE_DESPITE_OVERFLOW))

$(BANK)/final/texture_bank.odb: $(BANK)/final/inputs.sha
	$(call layout_stage,flow/bank/route.tcl,$(@D)/route.log)

# BANK TIMING ECO
# The last setup and hold misses are repaired on the routed bank, which every later result
# takes as the bank's layout.
eco-bank: $(BANK)/eco/texture_bank.odb

$(BANK)/eco/inputs.sha: $(BANK)/final/texture_bank.odb FORCE
	@$(call stamp,$< $(BANK_SDC) flow/platform.tcl flow/bank/eco.tcl flow/eco.tcl flow/bank/clock_report.tcl $(wildcard tools/hooks/eco_repair.tcl),$(ROUTER))

$(BANK)/eco/texture_bank.odb: $(BANK)/eco/inputs.sha
	$(call layout_stage,flow/bank/eco.tcl,$(@D)/eco.log)

$(BANK)/eco/texture_bank.def: $(BANK)/eco/texture_bank.odb
	@test -s $@

# BANK PORT REGISTERS AGAINST THE MEAN CLOCK ARRIVAL
check-bank-clocks: $(BANK)/eco/texture_bank.odb
	CHECK_DB=$< CLOCK_LIMIT=30 $(call layout_stage,flow/bank/check_clocks.tcl,$(BANK)/reports/check_clocks.log)

# The fault run asks for 5 ps and must fail.
check-bank-clocks-fault: $(BANK)/eco/texture_bank.odb
	@if CHECK_DB=$< CLOCK_LIMIT=5 $(ROUTER) flow/bank/check_clocks.tcl > $(BANK)/reports/check_clocks_fault.log 2>&1; then \
		echo "check-bank-clocks-fault: a 5 ps limit was not failed" >&2; exit 1; fi; \
	grep 'port registers beyond' $(BANK)/reports/check_clocks_fault.log

# BANK GDS
# The SRAMs have no layout in the kit and stay empty cells, which sign-off takes as black boxes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
gds-bank: $(BANK)/eco/texture_bank.gds

$(BANK)/eco/texture_bank.gds: $(BANK)/eco/texture_bank.odb flow/stream_gds.py
	python3 flow/stream_gds.py --def $(BANK)/eco/texture_bank.def --top texture_bank \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(foreach ram,fakeram_256x128 fakeram7_64x28 fakeram7_64x21,$(PLATFORM_DIR)/lef/$(ram).lef),--lef $(lef)) \
		$(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--black-box 'fakeram.*' --out $@ > $(BANK)/eco/gds.log 2>&1 || { tail -20 $(BANK)/eco/gds.log; exit 1; }

# BANK ABSTRACT AND TIMING VIEWS
# Each corner's view is written in a session of its own, with the clock latency of the bank's
# port registers at that corner, which the top's tree is balanced against.
ABSTRACT := $(BANK)/abstract
abstract-bank: $(ABSTRACT)/texture_bank.lef $(ABSTRACT)/texture_bank_fast.lib $(ABSTRACT)/texture_bank_typical.lib

$(ABSTRACT)/inputs.sha: $(BANK)/eco/texture_bank.odb FORCE
	@$(call stamp,$< $(BANK_SDC) flow/platform.tcl flow/bank/abstract.tcl flow/bank/check_abstract.py,$(ROUTER))

$(ABSTRACT)/texture_bank.lef $(ABSTRACT)/texture_bank_slow.lib $(ABSTRACT)/texture_bank_slow.latency &: $(ABSTRACT)/inputs.sha
	VIEW_CORNER=slow $(call layout_stage,flow/bank/abstract.tcl,$(ABSTRACT)/slow.log)
	python3 flow/bank/check_abstract.py $(ABSTRACT)/texture_bank.lef --netlist $(BANK)/eco/texture_bank.v \
		> $(ABSTRACT)/check.log 2>&1 || { tail -20 $(ABSTRACT)/check.log; exit 1; }

$(ABSTRACT)/texture_bank_%.lib $(ABSTRACT)/texture_bank_%.latency: $(ABSTRACT)/inputs.sha
	VIEW_CORNER=$* $(call layout_stage,flow/bank/abstract.tcl,$(ABSTRACT)/$*.log)

# BANK PICTURE
image-bank: doc/images/texture_bank_placed.png

$(BANK)/image/inputs.sha: $(BANK)/place/place.odb FORCE
	@$(call stamp,$(BANK)/place/place.def flow/bank/image.tcl,openroad)

doc/images/texture_bank_placed.png: $(BANK)/image/inputs.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/bank/image.tcl > $(BANK)/image/image.log 2>&1 \
		|| { tail -20 $(BANK)/image/image.log; exit 1; }

image-bank-routed: doc/images/texture_bank_routed.png

$(BANK)/image/routed.sha: $(BANK)/eco/texture_bank.odb FORCE
	@$(call stamp,$(BANK)/eco/texture_bank.def flow/bank/image_routed.tcl,openroad)

doc/images/texture_bank_routed.png: $(BANK)/image/routed.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/bank/image_routed.tcl > $(BANK)/image/routed.log 2>&1 \
		|| { tail -20 $(BANK)/image/routed.log; exit 1; }

# TOP LEVEL
include flow/top/top.mk
include flow/flat/flat.mk
include tests/ir/ir.mk
include flow/handoff.mk

# TRIALS
# A set of clock tree options for the bank, tried on its placed database without repair; it
# writes nothing (runs/clock-latency-trial.rst).
.PHONY: cts-trial-bank
cts-trial-bank: $(BANK)/place/place.odb
	TRIAL_ARGS='$(TRIAL_ARGS)' $(ROUTER) flow/bank/cts_trial.tcl

# SIGN-OFF
# Every level from its RTL to GDS, the ECO included, then the sign-off command on each
# level and the project's own checks of what the command does not measure. Outside CI, and
# without -j: flat timing reads the sign-off runs' netlists and parasitics, and its sessions
# run at their own thread count, which no stage of the flow may inherit.
.PHONY: signoff signoff-bank signoff-top
signoff: signoff-bank signoff-top flat-timing check-targets-bank check-targets-top check-targets-faults \
         scan-shift reset-x reset-x-fault reset-x-bank reset-x-bank-fault equiv-bank equiv-top \
         check-ir-split check-ir-split-fault

signoff-bank: flow-bank
	$(SIGNOFF) run signoff/texture_bank.toml --record

signoff-top: flow-top | signoff-bank
	$(SIGNOFF) run signoff/texture_cache.toml --record

check-targets-bank check-targets-faults: | signoff-bank
check-targets-top: | signoff-top
check-ir-split check-ir-split-fault: | signoff-bank signoff-top

# TESTS AND MODELS
test: ci

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing" >&2
	@exit 1
endif

clean:
	rm -rf build/texture_bank build/texture_cache

include ci.mk
