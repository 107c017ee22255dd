.PHONY: fill-gate-proof fill-gate-fault

FILL_GATE_DIR := build/fill_gate
FILL_GATE_BANK_RTL := $(addprefix rtl/lib/,sync_2ff.sv clock_gate.sv sram_256x128.sv sram_64x28.sv sram_64x21.sv) \
                      $(addprefix rtl/bank/,bc_decode_half.sv bank_lookup.sv miss_table.sv waiter_list.sv fill_return.sv data_path.sv texture_bank.sv)
FILL_GATE_TOP_RTL := $(addprefix rtl/lib/,sync_2ff.sv clock_gate.sv) \
                     $(addprefix rtl/top/,reset_sync.sv crossbar_hub.sv bank_station.sv l2_port.sv texture_cache.sv)
FILL_GATE_CUT := rtl/bank/texture_bank.sv $(addprefix rtl/top/,sm_station.sv apb_regs.sv core_regs.sv)

# MODELS
# Every clock gate becomes an enable on its root clock, so the proofs need one clock.
$(FILL_GATE_DIR)/bank.json: tests/fill_gate/bank.ys tests/fill_gate/formal_cells.v tests/fill_gate/ungate.py $(FILL_GATE_BANK_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(FILL_GATE_DIR)/bank.log -p "script tests/fill_gate/bank.ys; write_json $(FILL_GATE_DIR)/bank_gated.json"
	python3 tests/fill_gate/ungate.py $(FILL_GATE_DIR)/bank_gated.json $@ texture_bank

$(FILL_GATE_DIR)/top_stubs.sv: tests/fill_gate/port_stubs.py $(FILL_GATE_CUT)
	@mkdir -p $(@D)
	python3 tests/fill_gate/port_stubs.py $@ $(FILL_GATE_CUT)

$(FILL_GATE_DIR)/top.json: tests/fill_gate/top.ys tests/fill_gate/formal_cells.v tests/fill_gate/ungate.py $(FILL_GATE_DIR)/top_stubs.sv $(FILL_GATE_TOP_RTL)
	yosys -q -l $(FILL_GATE_DIR)/top.log -p "script tests/fill_gate/top.ys; write_json $(FILL_GATE_DIR)/top_gated.json"
	python3 tests/fill_gate/ungate.py $(FILL_GATE_DIR)/top_gated.json $@ texture_cache

# The planted fault: the east port's busy flags held at 0, so that it may send a
# bank its next block before the last one's credit is back.
$(FILL_GATE_DIR)/top_no_busy.json: tests/fill_gate/top.ys tests/fill_gate/formal_cells.v tests/fill_gate/ungate.py $(FILL_GATE_DIR)/top_stubs.sv $(FILL_GATE_TOP_RTL)
	yosys -q -l $(FILL_GATE_DIR)/top_no_busy.log -p "script tests/fill_gate/top.ys; \
		connect -unset u_l2_port.bank_busy_q; connect -set u_l2_port.bank_busy_q 8'd0; \
		write_json $(FILL_GATE_DIR)/top_no_busy_gated.json"
	python3 tests/fill_gate/ungate.py $(FILL_GATE_DIR)/top_no_busy_gated.json $@ texture_cache

# RUNS
# $(call fill_gate_run,SBY,TASK,MODEL) runs one task in a folder of its own and leaves the exit code in status
fill_gate_run = status=0; rm -rf $(FILL_GATE_DIR)/$(1)_$(2) && mkdir -p $(FILL_GATE_DIR)/$(1)_$(2) && \
	cp tests/fill_gate/$(1).sby tests/fill_gate/$(1).sv $(FILL_GATE_DIR)/$(3) $(FILL_GATE_DIR)/$(1)_$(2)/ && \
	(cd $(FILL_GATE_DIR)/$(1)_$(2) && timeout 1200 sby -f -d run $(1).sby $(2)) > $(FILL_GATE_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -E 'summary: (successful|failed|counterexample)|Reached cover|DONE' $(FILL_GATE_DIR)/$(1)_$(2).log

# $(call fill_gate_pass,SBY,TASK,TARGET): sby must end with PASS
fill_gate_pass = if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(FILL_GATE_DIR)/$(1)_$(2).log; then \
	  echo "$(3): $(1) $(2) did not pass (exit $$status), see $(FILL_GATE_DIR)/$(1)_$(2).log" >&2; exit 1; fi

# $(call fill_gate_caught,SBY,TASK,TARGET): the task expects a failed assertion and must find one
fill_gate_caught = if [ $$status -ne 0 ] || ! grep -q 'DONE (FAIL, rc=0)' $(FILL_GATE_DIR)/$(1)_$(2).log; then \
	  echo "$(3): $(1) $(2) found no counterexample (exit $$status)" >&2; exit 1; fi; \
	echo "$(3): $(1) $(2) failed, as it must"

fill-gate-proof: $(FILL_GATE_DIR)/bank.json $(FILL_GATE_DIR)/top.json
	@$(call fill_gate_run,fill_check,prove,bank.json); $(call fill_gate_pass,fill_check,prove,$@)
	@$(call fill_gate_run,fill_check,reach,bank.json); $(call fill_gate_pass,fill_check,reach,$@)
	@$(call fill_gate_run,spacing_check,prove,top.json); $(call fill_gate_pass,spacing_check,prove,$@)
	@$(call fill_gate_run,spacing_check,reach,top.json); $(call fill_gate_pass,spacing_check,reach,$@)

fill-gate-fault: $(FILL_GATE_DIR)/bank.json $(FILL_GATE_DIR)/top_no_busy.json
	@$(call fill_gate_run,fill_check,any_spacing,bank.json); $(call fill_gate_caught,fill_check,any_spacing,$@)
	@$(call fill_gate_run,spacing_check,no_busy,top_no_busy.json); $(call fill_gate_caught,spacing_check,no_busy,$@)
