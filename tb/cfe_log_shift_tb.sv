// ============================================================================
// cfe_log_shift_tb.sv : log shift started beside a table bypass
// ============================================================================
// The testbench cannot see the design's assertions. A failed one shows only
// in the simulator's exit status, which make sim-log-shift judges.
module cfe_log_shift_tb;
  import cfe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  LANE_COUNT   = READERS * LANES;
  localparam real PERIOD_NS    = 0.694;
  localparam int  RESET_CYCLES = 20;
  localparam int  READY_LIMIT  = 400;
  localparam int  SHIFT_CYCLES = 40;
  localparam int  KEY          = 12'h6a4;
  localparam int  OFFSETS      = 5;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================
  logic                              clk;
  logic                              rst_n;
  logic                              scan_en;
  logic [LOG_CHAINS-1:0]             scan_in;
  logic [LOG_CHAINS-1:0]             scan_out;
  logic                              upd_valid;
  logic [KEY_W-1:0]                  upd_key;
  logic [SEQ_W-1:0]                  upd_seq;
  logic [RECORD_W-1:0]               upd_record;
  logic                              upd_ready;
  logic [POS_W-1:0]                  head;
  logic [LANE_COUNT-1:0]             req_valid;
  logic [LANE_COUNT*POS_W-1:0]       req_pos;
  logic [LANE_COUNT-1:0]             req_hold;
  logic [LANE_COUNT-1:0]             ret_valid;
  logic [LANE_COUNT-1:0]             ret_entry_valid;
  logic [LANE_COUNT-1:0]             ret_lapped;
  logic [LANE_COUNT*TYPE_W-1:0]      ret_type;
  logic [LANE_COUNT*KEY_W-1:0]       ret_key;
  logic [LANE_COUNT*SEQ_W-1:0]       ret_seq;
  logic [LANE_COUNT*RECORD_W-1:0]    ret_record;

  cfe_log dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .upd_valid       (upd_valid),
    .upd_key         (upd_key),
    .upd_seq         (upd_seq),
    .upd_record      (upd_record),
    .upd_ready       (upd_ready),
    .head            (head),
    .req_valid       (req_valid),
    .req_pos         (req_pos),
    .req_hold        (req_hold),
    .ret_valid       (ret_valid),
    .ret_entry_valid (ret_entry_valid),
    .ret_lapped      (ret_lapped),
    .ret_type        (ret_type),
    .ret_key         (ret_key),
    .ret_seq         (ret_seq),
    .ret_record      (ret_record)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Cycle k follows rising edge k. Inputs change at its falling edge.
  longint cycle;

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  bit [63:0] state = 64'h2545_F491_4F6C_DD1D;
  int        errors = 0;
  int        cases = 0;
  logic      ready_seen[3];

  function automatic bit [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic logic [RECORD_W-1:0] random_record();
    logic [RECORD_W-1:0] record;
    for (int i = 0; i < RECORD_W / 32; i++)
      record[i*32 +: 32] = next_random();
    return record;
  endfunction

  function automatic void fail(string detail);
    errors++;
    $display("LOG SHIFT FAIL cycle %0d: %s", cycle, detail);
  endfunction

  // One cycle
  task automatic step();
    @(negedge clk);
    ready_seen[2] = ready_seen[1];
    ready_seen[1] = ready_seen[0];
    ready_seen[0] = upd_ready;
    upd_valid     = 1'b0;
    req_valid     = '0;
    if (scan_en)
      scan_in = LOG_CHAINS'({next_random(), next_random()});
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  // A strobe is taken only if upd_ready was high two cycles earlier
  task automatic strobe(int key);
    if (ready_seen[2] !== 1'b1)
      fail($sformatf("strobe of key %h without upd_ready two cycles before", key));
    upd_valid  = 1'b1;
    upd_key    = KEY_W'(key);
    upd_seq    = next_random();
    upd_record = random_record();
  endtask

  // Reset and table clear
  task automatic reset_log();
    int waited = 0;
    rst_n = 1'b0;
    run(RESET_CYCLES);
    rst_n = 1'b1;
    step();
    while (!(ready_seen[0] === 1'b1 && ready_seen[1] === 1'b1 && ready_seen[2] === 1'b1) &&
           waited < READY_LIMIT) begin
      step();
      waited++;
    end
    if (waited >= READY_LIMIT)
      fail("upd_ready not high after the reset");
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Key in cycle n, second key in cycle n+2, shift from cycle n+offset
  task automatic shift_case(int second, int offset);
    longint n;
    longint shift_first;

    cases++;
    reset_log();

    // Earlier updates
    for (int i = 0; i < 6; i++) begin
      strobe(i == 3 ? KEY : 12'h100 + 7 * i);
      run(3);
    end
    run(10);

    // Two updates and the shift
    strobe(KEY);
    n = cycle;
    $display("case %0d: key %h strobed in cycle %0d and key %h in cycle %0d, scan_en high in cycles %0d to %0d",
             cases, KEY, n, second, n + 2, n + offset, n + offset + SHIFT_CYCLES - 1);
    shift_first = -1;
    while (cycle < n + SHIFT_CYCLES + offset) begin
      if (cycle == n + 2)
        strobe(second);
      if (cycle == n + offset) begin
        shift_first = cycle;
        scan_en     = 1'b1;
        scan_in     = LOG_CHAINS'({next_random(), next_random()});
      end
      step();
    end
    // Shift over, reset follows
    scan_en = 1'b0;
    scan_in = '0;
    if (shift_first != n + offset || cycle != n + offset + SHIFT_CYCLES)
      fail($sformatf("case %0d: shift from cycle %0d to %0d", cases, shift_first, cycle - 1));
    step();
  endtask

  // Normal operation after the last reset
  task automatic normal_phase();
    int     keys[16] = '{12'h010, KEY, KEY, KEY ^ 1, KEY, 12'h011, 12'h012, KEY ^ 1,
                         KEY ^ 1, 12'h013, 12'h014, 12'h015, 12'h016, 12'h017, 12'h018, 12'h019};
    longint asked;
    bit     returned = 0;

    reset_log();
    foreach (keys[i]) begin
      strobe(keys[i]);
      step();
      step();
    end
    run(10);
    if (head !== POS_W'(16))
      fail($sformatf("head %0d after 16 updates, expected 16", head));

    // Lane read of the last entry
    if (req_hold[0] !== 1'b0)
      fail("req_hold of lane 0 high with nothing requested");
    req_valid[0]        = 1'b1;
    req_pos[0 +: POS_W] = POS_W'(15);
    asked = cycle;
    step();
    while (cycle < asked + 12 && !returned) begin
      if (ret_valid[0] === 1'b1) begin
        returned = 1;
        if (ret_lapped[0] !== 1'b0 || ret_entry_valid[0] !== 1'b1 || ret_key[0 +: KEY_W] !== KEY_W'(12'h019))
          fail($sformatf("lane 0 read of position 15: lapped %b, valid %b, key %h, expected key 019",
                         ret_lapped[0], ret_entry_valid[0], ret_key[0 +: KEY_W]));
      end
      step();
    end
    if (!returned)
      fail("no return on lane 0 within 12 cycles of its request");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    upd_valid  = 1'b0;
    upd_key    = '0;
    upd_seq    = '0;
    upd_record = '0;
    req_valid  = '0;
    req_pos    = '0;
    foreach (ready_seen[i])
      ready_seen[i] = 1'b0;

    // Same key, then the partner key in the same table word
    for (int variant = 0; variant < 2; variant++) begin
      int second = variant == 0 ? KEY : KEY ^ 1;
      shift_case(second, 3);
      for (int offset = 1; offset <= OFFSETS; offset++)
        if (offset != 3)
          shift_case(second, offset);
    end
    normal_phase();

    $display("LOG SHIFT RUN DONE, %0d cases, %0d bench errors", cases, errors);
    if (errors > 0)
      $fatal(1, "cfe_log_shift_tb: %0d bench errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 20000.0);
    $fatal(1, "cfe_log_shift_tb: watchdog at cycle %0d", cycle);
  end

endmodule
