SIM_CMD ?= $(SIMULATOR)
PYTHON ?= python3
ASAP7_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

DECODE_DIR := build/decode
DECODE_VECTORS := $(DECODE_DIR)/vectors.hex
DECODE_LOG := $(DECODE_DIR)/sim.log
DECODE_SEED ?= 1
DECODE_RTL ?= rtl/bank/bc_decode_half.sv
DECODE_SOURCES = $(ASAP7_CELL_MODELS) rtl/lib/clock_gate.sv $(DECODE_RTL) tests/decode/decode_tb.sv

# The vectors are written afresh on every run and never kept in the repository
.PHONY: test-decode
test-decode:
	@test -n "$(strip $(SIM_CMD))" || { echo "test-decode: no simulator, SIM_CMD is empty"; exit 1; }
	mkdir -p $(DECODE_DIR)
	$(PYTHON) tests/decode/decode_vectors.py $(DECODE_VECTORS) --seed $(DECODE_SEED)
	status=0; \
	$(SIM_CMD) --top decode_tb $(DECODE_SOURCES) +vectors=$(DECODE_VECTORS) +seed=$(DECODE_SEED) > $(DECODE_LOG) 2>&1 || status=$$?; \
	cat $(DECODE_LOG); \
	test $$status -eq 0 && grep -q '^DECODE PASS' $(DECODE_LOG) && ! grep -q 'DECODE FAIL' $(DECODE_LOG)
