// ============================================================================
// fakeram_256x128.sv : behavioural model of the 256x128 macro
// ============================================================================
// Same module name and pins as the kit's view. A write replaces the row, read
// data is unknown after a cycle with ce_in low, and an unknown address or
// write enable makes the whole array unknown.
module fakeram_256x128 (
  output reg [127:0]  rd_out,
  input      [7:0]      addr_in,
  input                 we_in,
  input      [127:0]  wd_in,
  input                 clk,
  input                 ce_in
);

  reg [127:0]  mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < 256; row++)
          mem[row] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
