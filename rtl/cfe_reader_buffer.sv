// ============================================================================
// cfe_reader_buffer.sv : result buffer of one lane
// ============================================================================
module cfe_reader_buffer #(
  parameter int WIDTH = 586,
  parameter int DEPTH = 8,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Tail, written with every return
  input  logic               write,
  input  logic [WIDTH-1:0]   write_data,

  // Map bit of the entry written in the previous cycle
  input  logic               live_bit,

  // Head
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic               head_valid,
  output logic               head_live,
  output logic               head_bit,
  output logic [INDEX_W-1:0] head_index,
  output logic [INDEX_W-1:0] tail_index,
  output logic [COUNT_W-1:0] count
);

  // ==========================================================================
  // Pointers
  // ==========================================================================
  logic [INDEX_W-1:0] head_q;
  logic [INDEX_W-1:0] tail_q;
  logic [COUNT_W-1:0] count_q;
  logic               live_q;
  logic [INDEX_W-1:0] live_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q       <= '0;
      tail_q       <= '0;
      count_q      <= '0;
      live_q       <= 1'b0;
      live_index_q <= '0;
    end else begin
      if (pop)
        head_q <= head_q + INDEX_W'(1);
      if (write)
        tail_q <= tail_q + INDEX_W'(1);
      if (write && !pop)
        count_q <= count_q + COUNT_W'(1);
      else if (pop && !write)
        count_q <= count_q - COUNT_W'(1);
      live_q       <= write;
      live_index_q <= tail_q;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] map_bit_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign entry_load = (write && tail_q == INDEX_W'(i)) || !rst_n;

    cfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n)
        entry_q <= '0;
      else
        entry_q <= write_data;
    end

    assign entry_data[i] = entry_q;

    // Map bit, captured in the cycle after the entry is written
    always_ff @(posedge clk) begin
      if (!rst_n)
        map_bit_q[i] <= 1'b0;
      else if (live_q && live_index_q == INDEX_W'(i))
        map_bit_q[i] <= live_bit;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign head_data  = entry_data[head_q];
  assign head_valid = count_q != '0;
  assign head_live  = live_q && head_q == live_index_q;
  assign head_bit   = map_bit_q[head_q];
  assign head_index = head_q;
  assign tail_index = tail_q;
  assign count      = count_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A shift leaves the registers undefined, so the checks stand down
  // from its first cycle until the reset that follows.
  logic shift_seen_q;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_seen_q <= 1'b0;
    else if (scan_en)
      shift_seen_q <= 1'b1;
  end

  assign checks_off = rst_n !== 1'b1 || scan_en || shift_seen_q;

  a_no_overflow : assert property (
    @(posedge clk) disable iff (checks_off)
    write |-> count_q < COUNT_W'(DEPTH)
  );

  a_pop_only_entries : assert property (
    @(posedge clk) disable iff (checks_off)
    pop |-> head_valid
  );

  a_live_is_newest : assert property (
    @(posedge clk) disable iff (checks_off)
    live_q |-> count_q != '0 && live_index_q == tail_q - INDEX_W'(1)
  );

endmodule
