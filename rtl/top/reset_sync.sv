// Reset synchronizer with a relay stage and one register for each region it feeds.
module reset_sync #(
  parameter int COPIES = 1,
  parameter bit RELAY = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic synced;
  logic source;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced)
  );

  // The relay sits half way along the spine, so that every copy reaches its
  // region from one register in one cycle and all regions leave reset together.
  if (RELAY) begin : g_relay
    logic relay_q;

    always_ff @(posedge clk) begin
      relay_q <= synced;
    end

    assign source = relay_q;
  end else begin : g_direct
    assign source = synced;
  end

  logic [COPIES-1:0] copy_q;

  always_ff @(posedge clk) begin
    copy_q <= {COPIES{source}};
  end

  assign rst_n_out = copy_q;

endmodule
