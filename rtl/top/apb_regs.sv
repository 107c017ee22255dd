// APB slave in the apb_clk domain, passing core register accesses over a four-phase handshake.
module apb_regs (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,          // the APB reset at the port, read by the assertions alone

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core domain
  output logic        apb_req,
  output logic        apb_write,
  output logic [3:0]  apb_index,
  output logic        apb_control,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4B54_4331;
  localparam logic [9:0]  LAST_CORE_WORD = 10'd9;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_RELEASE,
    WAIT_ACK
  } state_t;

  // SYNCHRONIZERS

  logic ack_sync;
  logic busy_sync;

  sync_2ff u_ack_sync (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sync_2ff u_busy_sync (
    .clk (apb_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // DECODE

  logic [9:0] word;
  logic       id_hit;
  logic       core_hit;

  assign word = apb_paddr[11:2];
  assign id_hit = word == 10'd0;
  assign core_hit = word != 10'd0 && word <= LAST_CORE_WORD;

  // ACCESS CONTROL

  // An access starts at the first cycle with psel, setup or access phase, so
  // a transfer already under way when the APB reset ends is still served.
  state_t      state_q;
  logic        active_q;
  logic        req_q;
  logic        write_q;
  logic [3:0]  index_q;
  logic        control_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      active_q <= 1'b0;
      req_q <= 1'b0;
      write_q <= 1'b0;
      index_q <= 4'd0;
      control_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      if (pready_q) begin
        active_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (apb_psel && !active_q) begin
            active_q <= 1'b1;
            if (id_hit) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b0;
              prdata_q <= apb_pwrite ? 32'd0 : ID_VALUE;
            end else if (!core_hit || busy_sync) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q <= 32'd0;
            end else begin
              write_q <= apb_pwrite;
              index_q <= word[3:0];
              control_q <= apb_pwdata[0];
              if (ack_sync) begin
                state_q <= WAIT_RELEASE;
              end else begin
                req_q <= 1'b1;
                state_q <= WAIT_ACK;
              end
            end
          end
        end

        WAIT_RELEASE: begin
          if (busy_sync) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
            state_q <= IDLE;
          end else if (!ack_sync) begin
            req_q <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_sync) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b0;
            prdata_q <= core_rdata;
            req_q <= 1'b0;
            state_q <= IDLE;
          end else if (busy_sync) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
            req_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;
  assign apb_req = req_q;
  assign apb_write = write_q;
  assign apb_index = index_q;
  assign apb_control = control_q;

  // ASSERTIONS
  // Checked only once the reset has been held for 2 cycles, because gate-level runs start from
  // random states, and a random reset pipeline can let a short reset through first. They stop
  // when the APB reset falls at the port: the master is then in reset, while this side takes
  // the reset 3 apb_clk cycles later and may still complete an access.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge apb_clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 2) reset_seen <= 1'b1;
  end

  // Sampled mid-cycle: pready rises at the edge that ends the setup phase, before
  // the master raises penable for the access phase.
  a_complete_in_access_phase: assert property (@(negedge apb_clk) disable iff (port_rst_n !== 1'b1 || rst_n !== 1'b1 || !reset_seen)
    apb_pready |-> apb_psel && apb_penable);

  a_one_completion: assert property (@(posedge apb_clk) disable iff (port_rst_n !== 1'b1 || rst_n !== 1'b1 || !reset_seen)
    apb_pready |=> !apb_pready);

  a_request_after_release: assert property (@(posedge apb_clk) disable iff (port_rst_n !== 1'b1 || rst_n !== 1'b1 || !reset_seen)
    $rose(req_q) |-> !$past(ack_sync));

  a_held_under_request: assert property (@(posedge apb_clk) disable iff (port_rst_n !== 1'b1 || rst_n !== 1'b1 || !reset_seen)
    req_q && $past(req_q) |-> $stable({write_q, index_q, control_q}));

endmodule
