// ============================================================================
// cfe_reader_arbiter.sv : round-robin arbiter with a registered pointer
// ============================================================================
module cfe_reader_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // Requesters at or above the pointer, as a thermometer mask
  logic [WIDTH-1:0] priority_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;
  logic [WIDTH-1:0] above_grant;

  assign masked       = request & priority_q;
  assign first_masked = masked & (~masked + WIDTH'(1));
  assign first_any    = request & (~request + WIDTH'(1));
  assign grant        = (masked != '0) ? first_masked : first_any;

  // Next search starts just above the winner; past the top bit the mask
  // is empty and the search wraps to bit 0.
  assign above_grant = ~((grant << 1) - WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_q <= '1;
    else if (advance && grant != '0)
      priority_q <= above_grant;
  end

endmodule
