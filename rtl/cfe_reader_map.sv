// ============================================================================
// cfe_reader_map.sv : one lane's copy of the interest maps
// ============================================================================
module cfe_reader_map
  import cfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Lookup, row {sub, K[11:8]} and bit K[7:0]
  input  logic                    lookup,
  input  logic [ROW_W-1:0]        lookup_row,
  input  logic [7:0]              lookup_bit,

  // Row write and clear
  input  logic                    map_we,
  input  logic [ROW_W-1:0]        map_waddr,
  input  logic [4*CFG_DATA_W-1:0] map_wdata,

  // Bit of the lookup made in the previous cycle
  output logic                    map_bit
);

  localparam int HALF_W = 128;

  logic [7:0]        bit_q;
  logic [HALF_W-1:0] read_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      bit_q <= '0;
    else
      bit_q <= lookup_bit;
  end

  // Macro 0 holds keys with K[7] = 0, macro 1 those with K[7] = 1.
  // A lookup enables only its own macro, and a write takes both.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic             macro_ce;
    logic [ROW_W-1:0] macro_addr;

    assign macro_ce   = map_we || (lookup && lookup_bit[7] == 1'(m));
    assign macro_addr = map_we ? map_waddr : lookup_row;

    cfe_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (map_we),
      .addr    (macro_addr),
      .wdata   (map_wdata[m*HALF_W +: HALF_W]),
      .rdata   (read_data[m])
    );
  end

  assign map_bit = bit_q[7] ? read_data[1][bit_q[6:0]] : read_data[0][bit_q[6:0]];

endmodule
