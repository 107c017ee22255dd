# CONTINUOUS INTEGRATION
# make -k ci runs every check and fails if any failed. The layout goes as far as each level's
# flow reaches today; the stage checks fail on figures that signoff/pending does not list.

include tests/decode/decode.mk

# The scan shift runs on the routed netlists of both levels.
SCAN_TOP_NETLIST := build/texture_cache/eco/texture_cache.v
include tests/scan/scan.mk
include tests/reset/reset.mk
include tests/targets/targets.mk
include tests/fill_gate/fill_gate.mk

SIGNOFF := signoff
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := "$(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" "$(ASAP7_LEF)/fakeram*.lef" \
             "$(ASAP7_LEF)/asap7sc7p5t_DFF*.lef"
BANK_CHECK := --level bank --lef $(CELL_LEFS) \
              --scripts flow/bank/global_route.tcl flow/bank/route.tcl --top-layer M5

.PHONY: ci ci-equiv-bank ci-equiv-top test-model function-bank function-top flow-bank flow-top early-bank early-top \
        stage-bank stage-top check-floorplan-bank check-floorplan-faults check-floorplan-top

ci: test-model test-decode function-bank function-top flow-bank stage-bank early-bank \
    check-floorplan-bank check-floorplan-faults ci-equiv-bank equiv-bank-fault \
    flow-top stage-top early-top check-floorplan-top ci-equiv-top \
    reset-x reset-x-fault reset-x-bank reset-x-bank-fault scan-shift fill-gate-proof fill-gate-fault

# MODELS AND UNIT CHECKS
test-model:
	python3 -m unittest discover -s tests/model

# TESTBENCH, COVERAGE AND MUTANTS
function-bank:
	$(SIGNOFF) run signoff/texture_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/bank_function

function-top:
	$(SIGNOFF) run signoff/texture_cache.toml --only lock,design,bench,coverage,mutants --out build/signoff/top_function

# LAYOUT
flow-bank: route-bank eco-bank abstract-bank gds-bank

flow-top: route-top eco-top gds-top

stage-bank: flow-bank
	python3 scripts/check_stage.py --level texture_bank --report build/texture_bank/reports/eco.rpt

stage-top: flow-top
	python3 scripts/check_stage.py --level texture_cache --report build/texture_cache/reports/eco.rpt

early-bank: flow-bank | function-bank function-top
	$(SIGNOFF) run signoff/texture_bank.toml --early build/texture_bank/place/place.def --out build/signoff/bank_early

early-top: flow-top | early-bank
	$(SIGNOFF) run signoff/texture_cache.toml --early build/texture_cache/place/place.def --out build/signoff/top_early

check-floorplan-bank: flow-bank
	python3 scripts/check_floorplan.py --def build/texture_bank/place/place.def $(BANK_CHECK)

check-floorplan-faults: flow-bank
	python3 tests/floorplan/plant_faults.py build/texture_bank/place/place.def $(BANK_CHECK)

check-floorplan-top: flow-top
	python3 scripts/check_floorplan.py --level top --def build/texture_cache/place/place.def \
		--lef $(CELL_LEFS) $(BANK_LEF) --scripts flow/top/place.tcl --top-layer M7

# EQUIVALENCE
# A proof that fails or ends undecided passes CI only while signoff/pending lists it.
ci-equiv-bank: flow-bank
	$(MAKE) --no-print-directory equiv-bank || python3 scripts/check_pending.py equiv-texture_bank

ci-equiv-top: flow-top
	$(MAKE) --no-print-directory equiv-top || python3 scripts/check_pending.py equiv-texture_cache
