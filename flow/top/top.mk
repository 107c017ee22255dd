TOP := build/texture_cache
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/texture_cache.func.sdc
TOP_FLOORPLAN := flow/platform.tcl flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/top/scan.tcl

# The top sees each bank through the abstract of the bank's own flow.
export BANK_LEF ?= build/texture_bank/abstract/texture_bank.lef
export BANK_LIB ?= build/texture_bank/abstract/texture_bank_slow.lib

.PHONY: check-top-clocks check-top-clocks-fault image-top image-top-routed paths-top cts-top global-route-top route-top eco-top gds-top pin-order

# TOP SYNTHESIS
# texture_bank stays a black box, timed by its Liberty view.
synth-top: $(TOP)/synth/synth.v

$(TOP)/synth/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/synth/inputs.sha: $(TOP)/synth/files.f FORCE
	@$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(BANK_LIB),$(SYNTH))

$(TOP)/synth/synth.v: $(TOP)/synth/inputs.sha $(BANK_LIB)
	@mkdir -p $(TOP)/reports
	SYNTH_BLACKBOX=texture_bank SYNTH_LIBERTY='$(BANK_LIB)' $(call synthesize,texture_cache,$(TOP_SDC),$(TOP)/synth/files.f,$(TOP)/synth)

# TOP FLOORPLAN, BANKS, POWER GRID AND PINS
floorplan-top: $(TOP)/floorplan/floorplan.odb

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/synth.v $(BANK_LEF) $(BANK_LIB) FORCE
	@$(call stamp,$< $(TOP_SDC) $(BANK_LEF) $(BANK_LIB) $(TOP_FLOORPLAN),$(ROUTER))

$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan/inputs.sha
	@mkdir -p $(@D)
	$(call layout_stage,flow/top/floorplan.tcl,$(@D)/floorplan.log)

# TOP PLACEMENT
place-top: $(TOP)/place/place.odb

$(TOP)/place/inputs.sha: $(TOP)/floorplan/floorplan.odb FORCE
	@$(call stamp,$< $(TOP_SDC) $(BANK_LIB) flow/platform.tcl flow/top/place.tcl flow/top/regions.tcl flow/top/scan.tcl $(wildcard tools/hooks/repair_settings.tcl tools/hooks/estimates.tcl),$(ROUTER))

$(TOP)/place/place.odb: $(TOP)/place/inputs.sha
	@mkdir -p $(@D)
	$(call layout_stage,flow/top/place.tcl,$(@D)/place.log)

# TOP CLOCK TREE
BANK_LATENCY := $(BANK_LIB:.lib=.latency) $(BANK_LIB:_slow.lib=_fast.latency)
TOP_CLOCK := $(BANK_LATENCY) flow/platform.tcl flow/bank/clock_report.tcl flow/top/views.tcl flow/top/clock_trunk.tcl
cts-top: $(TOP)/cts/cts.odb

$(TOP)/cts/inputs.sha: $(TOP)/place/place.odb $(BANK_LATENCY) FORCE
	@$(call stamp,$< $(TOP_SDC) $(BANK_LIB) $(BANK_LIB:_slow.lib=_fast.lib) $(TOP_CLOCK) flow/top/cts.tcl flow/top/pdn.tcl $(wildcard tools/hooks/repair_settings.tcl tools/hooks/estimates.tcl),$(ROUTER) $(CTS_ARGS))

$(TOP)/cts/cts.odb: $(TOP)/cts/inputs.sha
	$(call layout_stage,flow/top/cts.tcl,$(@D)/cts.log)

# TOP GLOBAL ROUTE
global-route-top: $(TOP)/global_route/global_route.odb

$(TOP)/global_route/inputs.sha: $(TOP)/cts/cts.odb FORCE
	@$(call stamp,$< $(TOP_SDC) $(BANK_LIB) $(BANK_LIB:_slow.lib=_fast.lib) $(TOP_CLOCK) flow/top/global_route.tcl $(wildcard tools/hooks/estimates.tcl),$(ROUTER))

$(TOP)/global_route/global_route.odb: $(TOP)/global_route/inputs.sha
	$(call layout_stage,flow/top/global_route.tcl,$(@D)/global_route.log)

# TOP DETAILED ROUTE AND FILL
route-top: $(TOP)/final/texture_cache.odb

$(TOP)/final/inputs.sha: $(TOP)/global_route/global_route.odb FORCE
	@$(call stamp,$< $(TOP_SDC) $(BANK_LIB) $(BANK_LIB:_slow.lib=_fast.lib) $(TOP_CLOCK) flow/top/route.tcl,$(ROUTER) $(ROUTE_DESPITE_OVERFLOW))

$(TOP)/final/texture_cache.odb: $(TOP)/final/inputs.sha
	$(call layout_stage,flow/top/route.tcl,$(@D)/route.log)

$(TOP)/final/texture_cache.def $(TOP)/final/texture_cache.v: $(TOP)/final/texture_cache.odb
	@test -s $@

# TOP TIMING ECO
# The last setup and hold misses are repaired on the routed top, which every later result
# takes as the top's layout.
eco-top: $(TOP)/eco/texture_cache.odb

$(TOP)/eco/inputs.sha: $(TOP)/final/texture_cache.odb FORCE
	@$(call stamp,$< $(TOP_SDC) $(BANK_LIB) $(BANK_LIB:_slow.lib=_fast.lib) $(TOP_CLOCK) flow/top/eco.tcl flow/eco.tcl $(wildcard tools/hooks/eco_repair.tcl),$(ROUTER))

$(TOP)/eco/texture_cache.odb: $(TOP)/eco/inputs.sha
	$(call layout_stage,flow/top/eco.tcl,$(@D)/eco.log)

$(TOP)/eco/texture_cache.def $(TOP)/eco/texture_cache.v: $(TOP)/eco/texture_cache.odb
	@test -s $@

# TOP GDS
# Each bank placement takes the routed bank's own GDS.
gds-top: $(TOP)/eco/texture_cache.gds

$(TOP)/eco/texture_cache.gds: $(TOP)/eco/texture_cache.odb $(BANK)/eco/texture_bank.gds flow/stream_gds.py
	python3 flow/stream_gds.py --def $(TOP)/eco/texture_cache.def --top texture_cache \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(abspath $(BANK_LEF)),--lef $(lef)) \
		$(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--gds $(BANK)/eco/texture_bank.gds \
		--black-box 'fakeram.*' --out $@ > $(TOP)/eco/gds.log 2>&1 || { tail -20 $(TOP)/eco/gds.log; exit 1; }

# WORST PATHS OF THE PLACEMENT
# Wire along each segment, and where the start and end registers lie against their regions.
paths-top: $(TOP)/place/place.odb
	$(call layout_stage,flow/top/paths.tcl,$(TOP)/reports/paths.log)

# TOP PICTURE
# Only the GUI mode draws with display controls, and it needs the offscreen platform.
image-top: doc/images/texture_cache_placed.png

$(TOP)/image/inputs.sha: $(TOP)/place/place.odb FORCE
	@$(call stamp,$(TOP)/place/place.def $(BANK_LEF) flow/top/image.tcl,openroad)

doc/images/texture_cache_placed.png: $(TOP)/image/inputs.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/top/image.tcl > $(TOP)/image/image.log 2>&1 \
		|| { tail -20 $(TOP)/image/image.log; exit 1; }
	@test -s $@ || { echo "image-top: no picture written" >&2; exit 1; }

# PIN ORDER
# The floorplan's pin tables, as the document that the SM, L2 and clock owners agree. The
# clock's insertion delay comes from the hand-off's views where they have been written.
pin-order: doc/pin_order.rst

PIN_ORDER_LATENCY = $(wildcard $(foreach corner,slow fast typical,build/handoff/texture_cache/texture_cache_$(corner).latency))

doc/pin_order.rst: $(TOP)/floorplan/floorplan.odb scripts/pin_order.py $(PIN_ORDER_LATENCY)
	python3 scripts/pin_order.py --reports $(TOP)/reports $(if $(PIN_ORDER_LATENCY),--latency $(PIN_ORDER_LATENCY)) \
		$(if $(PIN_ORDER_RUN),--run '$(PIN_ORDER_RUN)') --out $@

# ROUTED TOP PICTURE
image-top-routed: doc/images/texture_cache_routed.png

$(TOP)/image/routed.sha: $(TOP)/eco/texture_cache.odb FORCE
	@$(call stamp,$(TOP)/eco/texture_cache.def $(BANK_LEF) flow/top/image_routed.tcl,openroad)

doc/images/texture_cache_routed.png: $(TOP)/image/routed.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/top/image_routed.tcl > $(TOP)/image/routed.log 2>&1 \
		|| { tail -20 $(TOP)/image/routed.log; exit 1; }
	@test -s $@ || { echo "image-top-routed: no picture written" >&2; exit 1; }

# TOP PORT REGISTERS AGAINST THE MEAN CLOCK ARRIVAL
# The limit is 30 ps; the fault run asks for 10 ps and must fail.
check-top-clocks: $(TOP)/eco/texture_cache.odb
	CHECK_DB=$< CLOCK_LIMIT=30 $(call layout_stage,flow/top/check_clocks.tcl,$(TOP)/reports/check_clocks.log)

check-top-clocks-fault: $(TOP)/eco/texture_cache.odb
	@if CHECK_DB=$< CLOCK_LIMIT=10 $(ROUTER) flow/top/check_clocks.tcl > $(TOP)/reports/check_clocks_fault.log 2>&1; then \
		echo "check-top-clocks-fault: a 10 ps limit was not failed" >&2; exit 1; fi; \
	grep 'port registers beyond' $(TOP)/reports/check_clocks_fault.log
