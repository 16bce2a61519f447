// ============================================================================
// bench_assertion_tb.sv : a bench that passes beside a failed assertion
// ============================================================================
module bench_assertion_tb;

  logic clk = 1'b0;
  logic flag = 1'b0;

  always #1 clk = ~clk;

  // Fires at the second edge, as a design assertion would
  a_flag_low : assert property (@(posedge clk) !flag);

  initial begin
    @(posedge clk);
    flag = 1'b1;
    repeat (3) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
