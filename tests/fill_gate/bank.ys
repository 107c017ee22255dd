read_verilog -sv tests/fill_gate/formal_cells.v
read_slang --top texture_bank --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions rtl/lib/sync_2ff.sv rtl/lib/clock_gate.sv rtl/lib/sram_256x128.sv rtl/lib/sram_64x28.sv rtl/lib/sram_64x21.sv rtl/bank/bc_decode_half.sv rtl/bank/bank_lookup.sv rtl/bank/miss_table.sv rtl/bank/waiter_list.sv rtl/bank/fill_return.sv rtl/bank/data_path.sv rtl/bank/texture_bank.sv
hierarchy -top texture_bank
proc
flatten

# SIGNALS OF THE PROOF
# Exposed before the tag macros' models drop the fill word, which only their write port reads.
expose w:u_data.fill_set w:u_data.fill_way w:u_data.fill_word w:u_data.fill_entry w:u_data.low_valid w:info_set w:info_way w:info_word w:info_entry w:tw_valid w:u_miss.active
memory -nomap
memory_map
expose w:u_miss.state?0?

opt_clean
dffunmap
