// ============================================================================
// scan_shift_tb.sv : shifts random bits through every scan chain
// ============================================================================
// DUT and CHAINS come from the command line. The netlist's other inputs are
// left open, since with scan_en high every flop loads its scan input.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS    = `CHAINS;
  localparam int  MAX_SPAN  = 1200;
  localparam int  CYCLES    = MAX_SPAN + 800;
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Bits are driven and sampled at the falling edge, so a chain of L flops
  // shows the bit driven at cycle t at cycle t + L.
  logic [CHAINS-1:0] driven  [CYCLES];
  logic [CHAINS-1:0] sampled [CYCLES];
  logic [31:0]       state   [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      sampled[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      driven[cycle] = scan_in;
    end

    judge();
    $finish;
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  // A chain's length is the one delay at which every sample from then on
  // equals the driven bit, inverted once for each SDFH on the way.
  function automatic void judge();
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      int inverted = -1;
      for (int delay = 1; delay <= MAX_SPAN && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit same = 1'b1;
          for (int cycle = delay; cycle < CYCLES && same; cycle++)
            same = sampled[cycle][chain] === (driven[cycle - delay][chain] ^ polarity[0]);
          if (same) begin
            found = delay;
            inverted = polarity;
          end
        end
      end
      if (found < 0) begin
        $display("chain %0d broken", chain);
        broken++;
      end else begin
        $display("chain %0d length %0d %s", chain, found, inverted ? "inverted" : "true");
      end
    end
    $display("scan shift: %0d chains, %0d broken", CHAINS, broken);
  endfunction

endmodule
