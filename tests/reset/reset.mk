.PHONY: reset-x reset-x-fault reset-x-bank reset-x-bank-fault FORCE_RESET_LIST

RESET_DIR := build/reset
RESET_SEED ?= 1
RESET_SRAMS := tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v tb/models/fakeram7_64x21.v
RESET_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_CLOCK_GATE_MODEL := $(RESET_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_BANK_NETLIST ?= build/texture_bank/eco/texture_bank.v

FORCE_RESET_LIST:

# TOP RTL
# The RTL files in the order of the design description, then the models and the bench.
$(RESET_DIR)/top/files.f: design.json FORCE_RESET_LIST
	@mkdir -p $(@D)
	@{ python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json && \
	  printf '%s\n' $(RESET_CLOCK_GATE_MODEL) $(RESET_SRAMS) tests/reset/reset_x_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BANK NETLIST
# Run-time copy of the kit's models under the L and SL names, kept in the build folder.
$(RESET_DIR)/models/asap7_cells.v: tests/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py $(foreach group,AO INVBUF OA SIMPLE,$(RESET_STDCELL)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
		$(RESET_CLOCK_GATE_MODEL) $(RESET_STDCELL)/empty.v --out $@

$(RESET_DIR)/bank/files.f: $(RESET_DIR)/models/asap7_cells.v $(RESET_BANK_NETLIST) FORCE_RESET_LIST
	@test -s $(RESET_BANK_NETLIST) || { echo "reset-x-bank: no netlist $(RESET_BANK_NETLIST)" >&2; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $< $(RESET_SRAMS) $(RESET_BANK_NETLIST) tests/reset/reset_x_bank_tb.sv > $@

# RUNS
# $(call reset_run,SIMULATE,LEVEL,TOP,RUN,PLUSARGS) leaves the exit code in status
reset_run = status=0; $(call $(1),$(RESET_DIR)/$(2)/files.f,$(3),$(RESET_SEED)) $(5) \
	> $(RESET_DIR)/$(2)/$(4).log 2>&1 || status=$$?; \
	grep -E '^reset x|RESET X' $(RESET_DIR)/$(2)/$(4).log || tail -20 $(RESET_DIR)/$(2)/$(4).log

# $(call reset_pass,LOG,TARGET)
reset_pass = if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(1); then \
	  echo "$(2): failed (exit $$status), see $(1)" >&2; exit 1; fi

# $(call reset_caught,LOG,TARGET): a run without reset must fail on an unknown output
reset_caught = if [ $$status -eq 0 ] || ! grep -q 'RESET X FAIL first' $(1); then \
	  echo "$(2): the run without reset was not caught (exit $$status)" >&2; exit 1; fi; \
	echo "$(2): the run without reset failed, as it must"

reset-x: $(RESET_DIR)/top/files.f
	@$(call reset_run,simulate_four_state,top,reset_x_tb,reset,); \
	$(call reset_pass,$(RESET_DIR)/top/reset.log,$@)

reset-x-fault: $(RESET_DIR)/top/files.f
	@$(call reset_run,simulate_four_state,top,reset_x_tb,no_reset,+no_reset); \
	$(call reset_caught,$(RESET_DIR)/top/no_reset.log,$@)

reset-x-bank: $(RESET_DIR)/bank/files.f
	@$(call reset_run,simulate_gates,bank,reset_x_bank_tb,reset,); \
	$(call reset_pass,$(RESET_DIR)/bank/reset.log,$@)

reset-x-bank-fault: $(RESET_DIR)/bank/files.f
	@$(call reset_run,simulate_gates,bank,reset_x_bank_tb,no_reset,+no_reset); \
	$(call reset_caught,$(RESET_DIR)/bank/no_reset.log,$@)
