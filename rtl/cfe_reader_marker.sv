// ============================================================================
// cfe_reader_marker.sv : resync marker source of the reader
// ============================================================================
module cfe_reader_marker
  import cfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [SUBS-1:0]  marker_pending,
  input  logic [SUBS-1:0]  credit_ok,

  // Output arbiter
  output logic             request,
  output logic [SUB_W-1:0] sub,
  input  logic             grant,

  // Marker sent, one-hot by subscriber
  output logic [SUBS-1:0]  marker_event
);

  logic [SUBS-1:0] want;
  logic [SUBS-1:0] pick;

  assign want = marker_pending & credit_ok;

  cfe_reader_arbiter #(
    .WIDTH (SUBS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (want),
    .advance (grant),
    .grant   (pick)
  );

  // The output arbiter needs only whether any marker waits, so the pick
  // itself stays off the path to the output select.
  assign request = want != '0;

  always_comb begin
    sub = '0;
    for (int s = 0; s < SUBS; s++) begin
      if (pick[s])
        sub = sub | SUB_W'(s);
    end
  end

  assign marker_event = grant ? pick : '0;

endmodule
