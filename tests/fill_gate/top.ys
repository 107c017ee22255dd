read_verilog -sv build/fill_gate/top_stubs.sv
read_verilog -sv tests/fill_gate/formal_cells.v
read_slang --top texture_cache --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions rtl/lib/sync_2ff.sv rtl/lib/clock_gate.sv rtl/top/reset_sync.sv rtl/top/crossbar_hub.sv rtl/top/bank_station.sv rtl/top/l2_port.sv rtl/top/texture_cache.sv
hierarchy -top texture_cache
proc
flatten

# CUT BLOCKS
# Their outputs stay undriven and are made free in the proof.
delete t:texture_bank t:sm_station t:apb_regs t:core_regs

# SIGNALS OF THE PROOF
expose w:l2rsp_valid w:l2rsp_ready w:bank_rst_n w:core_rst_n w:u_l2_port.bank_busy_q w:u_l2_port.bank_credit_q w:u_l2_port.pick_valid_q w:u_l2_port.pick_tag w:u_l2_port.pick_q w:u_l2_port.return_bank w:u_l2_port.return_tag w:u_l2_port.return_full_q w:east_l2rsp_valid w:east_l2rsp_bank w:east_l2rsp_credit w:station_l2rsp_valid w:station_l2rsp_credit
memory -nomap
memory_map
opt_clean
dffunmap
