// ============================================================================
// cfe_sram_256x32.sv : single-port 256x32 SRAM wrapper
// ============================================================================
module cfe_sram_256x32 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata
);

  // Enables held off during scan shift
  logic ce_func;
  logic we_func;

  assign ce_func = ce & ~scan_en;
  assign we_func = we & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce_func),
    .we_in   (we_func),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
