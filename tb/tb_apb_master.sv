`timescale 1ns/1ps

module tb_apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 64;

  // Outputs change 1 ns after the edge and pready is read at the falling
  // edge. Driven right at the edge from this task, psel reached the slave's
  // flops in the same edge under the simulator, a race the offset avoids.
  localparam real DRIVE_DELAY_NS = 1.0;

  int resets_seen;
  bit in_access;                           // access phase under way
  bit drop_at_edge;                        // on reset, drop psel at the next apb_clk edge, not at once

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    resets_seen = 0;
    in_access = 0;
    drop_at_edge = 0;
  end

  // The master sits in the APB domain, so its reset drops an access, at once or,
  // for a master whose reset acts on its clock, at the next apb_clk edge.
  always @(negedge apb_rst_n) begin
    resets_seen++;
    in_access = 0;
    if (drop_at_edge) begin
      @(posedge apb_clk);
      #(DRIVE_DELAY_NS);
    end
    psel = 1'b0;
    penable = 1'b0;
  end

  // Starts at the next apb_clk edge. wait_states counts access cycles before
  // the one with pready, and completed is low when a reset cut the access.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output int wait_states,
                        output bit completed);
    int resets_at_start;

    read_data = '0;
    error = 0;
    wait_states = 0;
    completed = 0;

    // setup phase
    @(posedge apb_clk);
    if (!apb_rst_n)
      return;
    resets_at_start = resets_seen;
    #(DRIVE_DELAY_NS);
    if (resets_seen != resets_at_start)
      return;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;

    // access phase
    @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    if (resets_seen != resets_at_start)
      return;
    penable = 1'b1;
    in_access = 1;

    forever begin
      @(negedge apb_clk);
      if (resets_seen != resets_at_start)
        return;
      if (pready === 1'b1)
        break;
      wait_states++;
      if (wait_states > WAIT_LIMIT) begin
        in_access = 0;
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
    end
    read_data = prdata;
    error = pslverr === 1'b1;

    @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    if (resets_seen != resets_at_start)
      return;
    completed = 1;
    in_access = 0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

endmodule
