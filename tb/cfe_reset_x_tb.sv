// ============================================================================
// cfe_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================
module cfe_reset_x_tb;
  import cfe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS   = 0.694;
  localparam int  RESET_LOW   = 20;
  localparam int  RESET_SETTLE = 4;
  localparam int  RUN_CYCLES  = 1200;

  logic                   clk;
  logic                   rst_n;
  int                     cycle;
  int                     failures;

  logic                   in_valid;
  logic                   in_ready;
  logic [WORD_W-1:0]      in_data;
  logic                   rec_valid  [READERS];
  logic [SUB_W-1:0]       rec_sub    [READERS];
  logic [WORD_W-1:0]      rec_data   [READERS];
  logic                   cred_valid [READERS];
  logic [SUB_W-1:0]       cred_sub   [READERS];
  logic [SCAN_CHAINS-1:0] scan_out;

  cfe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .rec0_valid (rec_valid[0]),
    .rec0_sub   (rec_sub[0]),
    .rec0_data  (rec_data[0]),
    .rec1_valid (rec_valid[1]),
    .rec1_sub   (rec_sub[1]),
    .rec1_data  (rec_data[1]),
    .rec2_valid (rec_valid[2]),
    .rec2_sub   (rec_sub[2]),
    .rec2_data  (rec_data[2]),
    .rec3_valid (rec_valid[3]),
    .rec3_sub   (rec_sub[3]),
    .rec3_data  (rec_data[3]),
    .cred0_valid(cred_valid[0]),
    .cred0_sub  (cred_sub[0]),
    .cred1_valid(cred_valid[1]),
    .cred1_sub  (cred_sub[1]),
    .cred2_valid(cred_valid[2]),
    .cred2_sub  (cred_sub[2]),
    .cred3_valid(cred_valid[3]),
    .cred3_sub  (cred_sub[3])
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [WORD_W-1:0] words[$];
  int                records;

  function automatic logic [WORD_W-1:0] packet(int kind, int tag, int key, logic [RECORD_W-1:0] record);
    return {TAG_W'(tag), TYPE_W'(kind), KEY_W'(key), SEQ_W'(key * 7 + 1), record};
  endfunction

  // One subscriber per reader, row 0 selected, then a stream of updates
  initial begin
    for (int r = 0; r < READERS; r++) begin
      int s = r * SUBS + 2 * r + 1;
      words.push_back(packet(TYPE_MAP_ROW, s, 0, {{(RECORD_W - 256){1'b0}}, {256{1'b1}}}));
      words.push_back(packet(TYPE_LIMIT, s, 0, RECORD_W'(4)));
      words.push_back(packet(TYPE_ENABLE, s, 0, RECORD_W'(1)));
    end
    for (int i = 0; i < 300; i++)
      words.push_back(packet(TYPE_BOOK, 0, (i * 37) % 64, {16{32'(i)}}));
  end

  // ==========================================================================
  // Cycle loop
  // ==========================================================================
  // Inputs are driven at the falling edge. Control outputs are checked from
  // edge E+4, with E = 1 because rst_n is low from time zero.
  initial begin
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_data  = '0;
    cycle    = 0;
    failures = 0;
    records  = 0;
    for (int r = 0; r < READERS; r++) begin
      cred_valid[r] = 1'b0;
      cred_sub[r]   = '0;
    end

    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);

      if (cycle == RESET_LOW)
        rst_n = 1'b1;

      if (cycle >= 1 + RESET_SETTLE) begin
        if ($isunknown(in_ready))
          report("in_ready");
        for (int r = 0; r < READERS; r++) begin
          if ($isunknown(rec_valid[r]))
            report($sformatf("rec%0d_valid", r));
          if ($isunknown(rec_sub[r]))
            report($sformatf("rec%0d_sub", r));
        end
      end

      // Credit goes back one cycle after each record
      for (int r = 0; r < READERS; r++) begin
        cred_valid[r] = rec_valid[r] === 1'b1;
        cred_sub[r]   = rec_valid[r] === 1'b1 ? rec_sub[r] : '0;
        if (rec_valid[r] === 1'b1)
          records++;
      end

      // Words are presented after reset has acted and held until taken
      if (in_valid && in_ready === 1'b1)
        void'(words.pop_front());
      in_valid = cycle >= 1 + RESET_SETTLE && words.size() > 0;
      in_data  = words.size() > 0 ? words[0] : '0;
    end

    if (records == 0)
      report("no record output");
    if (failures == 0)
      $display("RESET X CHECK PASS %0d cycles, %0d records", cycle, records);
    else
      $display("RESET X CHECK FAIL %0d unknown control outputs", failures);
    $finish;
  end

  function automatic void report(string what);
    failures++;
    if (failures <= 10)
      $error("cycle %0d: %s unknown", cycle, what);
  endfunction

endmodule
