# FLAT TIMING
# The top's and the bank's sign-off netlists are linked into one design and timed with each
# level's extracted parasitics, in one session for each mode and corner. Outside CI, since
# it needs the top's sign-off run.
FLAT ?= build/flat
FLAT_TOP_SIGNOFF ?= build/signoff/texture_cache
FLAT_BANK_SIGNOFF ?= build/signoff/texture_bank
FLAT_SDC_DIR ?= constraints
FLAT_THREADS ?= 2
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).rpt))

.PHONY: flat-timing flat-faults

flat-timing: $(FLAT_REPORTS)
	python3 scripts/flat_summary.py --reports $(FLAT) --out $(FLAT)/summary.txt

# Sign-off names its parasitics by corner.
flat_spef = $(if $(filter slow,$(1)),SS,FF).spef

# The constraints as the top's sign-off read them for a mode and corner, which name the
# registers that its port budgets count from.
flat_top_constraints = $(FLAT_TOP_SIGNOFF)/timing/$(1)/$(if $(filter slow,$(2)),SS,FF)/effective.sdc

# DEVELOPMENT INPUTS
# Until the top is routed, FLAT_DEVELOPMENT=1 stands the placed top in for its sign-off
# netlist and extraction. The summary then fails, whatever the slack.
ifeq ($(FLAT_DEVELOPMENT),1)
$(warning FLAT_DEVELOPMENT=1: flat timing reads the placed top with estimated wires, not its sign-off output)
FLAT_DEV_DB ?= build/texture_cache/place/place.odb
flat_top_netlist = $(FLAT)/dev/texture_cache.v
flat_top_spef = $(FLAT)/dev/texture_cache.spef
else
flat_top_netlist = $(FLAT_TOP_SIGNOFF)/layout/final.v
flat_top_spef = $(FLAT_TOP_SIGNOFF)/parasitics/$(call flat_spef,$(1))
endif

$(FLAT)/dev/inputs.sha: FORCE
	@$(call stamp,$(FLAT_DEV_DB) $(BANK_LIB) flow/platform.tcl flow/flat/estimate_top.tcl,$(ROUTER))

$(FLAT)/dev/texture_cache.v $(FLAT)/dev/texture_cache.spef: THREADS = $(FLAT_THREADS)
$(FLAT)/dev/texture_cache.v $(FLAT)/dev/texture_cache.spef &: $(FLAT)/dev/inputs.sha
	FLAT_DEV_DB=$(FLAT_DEV_DB) FLAT_DEV_DIR=$(@D) \
		$(call layout_stage,flow/flat/estimate_top.tcl,$(@D)/estimate_top.log)

# SESSIONS
define flat_session
$(FLAT)/$(1)_$(2).inputs.sha: $(call flat_top_netlist) $(call flat_top_spef,$(2)) \
		$(FLAT_BANK_SIGNOFF)/layout/final.v $(FLAT_BANK_SIGNOFF)/parasitics/$(call flat_spef,$(2)) \
		$(if $(filter 1,$(FLAT_DEVELOPMENT)),,$(call flat_top_constraints,$(1),$(2))) FORCE
	@$$(call stamp,$$(filter-out FORCE,$$^) $(FLAT_SDC_DIR)/texture_cache.$(1).sdc flow/platform.tcl flow/flat/flat_timing.tcl,$$(ROUTER) $(FLAT_DEVELOPMENT))

$(FLAT)/$(1)_$(2).rpt: THREADS = $(FLAT_THREADS)
$(FLAT)/$(1)_$(2).rpt: $(FLAT)/$(1)_$(2).inputs.sha
	@rm -f $$@
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$$@ FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
		FLAT_SDC=$(FLAT_SDC_DIR)/texture_cache.$(1).sdc \
		FLAT_TOP_NETLIST=$(call flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
		FLAT_TOP_CONSTRAINTS=$(call flat_top_constraints,$(1),$(2)) \
		FLAT_BANK_NETLIST=$(FLAT_BANK_SIGNOFF)/layout/final.v \
		FLAT_BANK_SPEF=$(FLAT_BANK_SIGNOFF)/parasitics/$(call flat_spef,$(2)) \
		$$(call layout_stage,flow/flat/flat_timing.tcl,$(FLAT)/$(1)_$(2).log)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# PLANTED FAULTS
# A session with a missing SPEF or without the top's reference registers must stop, one with
# 100 nets cut from the top's SPEF must count them as unannotated, a period cut by 90 ps must
# show inside the banks, and the summary must fail on each planted report fault.
FLAT_FAULTS := $(FLAT)/faults
flat-faults: THREADS = $(FLAT_THREADS)
flat-faults: $(FLAT_REPORTS)
	@mkdir -p $(FLAT_FAULTS)
	@if ( FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=$(FLAT_FAULTS)/no_spef.rpt FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
		FLAT_SDC=$(FLAT_SDC_DIR)/texture_cache.func.sdc \
		FLAT_TOP_NETLIST=$(call flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,slow) \
		FLAT_TOP_CONSTRAINTS=$(call flat_top_constraints,func,slow) \
		FLAT_BANK_NETLIST=$(FLAT_BANK_SIGNOFF)/layout/final.v FLAT_BANK_SPEF=$(FLAT_FAULTS)/absent.spef \
		$(call layout_stage,flow/flat/flat_timing.tcl,$(FLAT_FAULTS)/no_spef.log) ) > /dev/null; then \
		echo "FAIL no_spef: the session ran without the bank's SPEF"; exit 1; \
	else echo "pass no_spef: $$(grep -m1 -o 'flat timing: .*' $(FLAT_FAULTS)/no_spef.log)"; fi
	@printf 'create_clock -name clk -period 0.69 [get_ports {clk}]\n' > $(FLAT_FAULTS)/no_reference.sdc
	@if ( FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=$(FLAT_FAULTS)/no_reference.rpt FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
		FLAT_SDC=$(FLAT_SDC_DIR)/texture_cache.func.sdc \
		FLAT_TOP_NETLIST=$(call flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,slow) \
		FLAT_TOP_CONSTRAINTS=$(FLAT_FAULTS)/no_reference.sdc \
		FLAT_BANK_NETLIST=$(FLAT_BANK_SIGNOFF)/layout/final.v \
		FLAT_BANK_SPEF=$(FLAT_BANK_SIGNOFF)/parasitics/$(call flat_spef,slow) \
		$(call layout_stage,flow/flat/flat_timing.tcl,$(FLAT_FAULTS)/no_reference.log) ) > /dev/null; then \
		echo "FAIL no_reference: the session ran without the top's reference registers"; exit 1; \
	else echo "pass no_reference: $$(grep -m1 -o 'flat timing: .*' $(FLAT_FAULTS)/no_reference.log)"; fi
	sed 's/-period 690 /-period 600 /' $(FLAT_SDC_DIR)/texture_cache.func.sdc > $(FLAT_FAULTS)/texture_cache.func.sdc
	@grep -q -- '-period 600 ' $(FLAT_FAULTS)/texture_cache.func.sdc || { echo "FAIL the period could not be cut"; exit 1; }
	FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=$(FLAT_FAULTS)/func_slow_600.rpt FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
		FLAT_SDC=$(FLAT_FAULTS)/texture_cache.func.sdc \
		FLAT_TOP_NETLIST=$(call flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,slow) \
		FLAT_TOP_CONSTRAINTS=$(call flat_top_constraints,func,slow) \
		FLAT_BANK_NETLIST=$(FLAT_BANK_SIGNOFF)/layout/final.v \
		FLAT_BANK_SPEF=$(FLAT_BANK_SIGNOFF)/parasitics/$(call flat_spef,slow) \
		$(call layout_stage,flow/flat/flat_timing.tcl,$(FLAT_FAULTS)/func_slow_600.log)
	awk '/^\*D_NET/ { count++; cut = count <= 100 } !cut { print } /^\*END/ { cut = 0 }' \
		$(call flat_top_spef,slow) > $(FLAT_FAULTS)/top_cut.spef
	FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=$(FLAT_FAULTS)/top_cut.rpt FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
		FLAT_SDC=$(FLAT_SDC_DIR)/texture_cache.func.sdc \
		FLAT_TOP_NETLIST=$(call flat_top_netlist) FLAT_TOP_SPEF=$(FLAT_FAULTS)/top_cut.spef \
		FLAT_TOP_CONSTRAINTS=$(call flat_top_constraints,func,slow) \
		FLAT_BANK_NETLIST=$(FLAT_BANK_SIGNOFF)/layout/final.v \
		FLAT_BANK_SPEF=$(FLAT_BANK_SIGNOFF)/parasitics/$(call flat_spef,slow) \
		$(call layout_stage,flow/flat/flat_timing.tcl,$(FLAT_FAULTS)/top_cut.log)
	python3 flow/flat/plant_faults.py --reports $(FLAT) --work $(FLAT_FAULTS) \
		--tightened $(FLAT_FAULTS)/func_slow_600.rpt --cut 90 --cut-spef $(FLAT_FAULTS)/top_cut.rpt
