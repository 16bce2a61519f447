// ============================================================================
// cfe_top.sv : ports, input register, configuration decoder and spine
// ============================================================================
module cfe_top
  import cfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Scan
  input  logic                                  scan_en,
  input  logic [SCAN_CHAINS-1:0]                scan_in,
  output logic [SCAN_CHAINS-1:0]                scan_out,

  // Update input
  input  logic                                  in_valid,
  output logic                                  in_ready,
  input  logic [WORD_W-1:0]                     in_data,

  // Record outputs
  output logic                                  rec0_valid,
  output logic [SUB_W-1:0]                      rec0_sub,
  output logic [WORD_W-1:0]                     rec0_data,
  output logic                                  rec1_valid,
  output logic [SUB_W-1:0]                      rec1_sub,
  output logic [WORD_W-1:0]                     rec1_data,
  output logic                                  rec2_valid,
  output logic [SUB_W-1:0]                      rec2_sub,
  output logic [WORD_W-1:0]                     rec2_data,
  output logic                                  rec3_valid,
  output logic [SUB_W-1:0]                      rec3_sub,
  output logic [WORD_W-1:0]                     rec3_data,

  // Credit returns
  input  logic                                  cred0_valid,
  input  logic [SUB_W-1:0]                      cred0_sub,
  input  logic                                  cred1_valid,
  input  logic [SUB_W-1:0]                      cred1_sub,
  input  logic                                  cred2_valid,
  input  logic [SUB_W-1:0]                      cred2_sub,
  input  logic                                  cred3_valid,
  input  logic [SUB_W-1:0]                      cred3_sub
);

  localparam int NUM_LANES   = READERS * LANES;
  localparam int TOP_CHAIN0  = LOG_CHAINS + READERS * READER_CHAINS;

  // --------------------------------------------------------------------------
  // Reset synchronizer and tree
  // --------------------------------------------------------------------------
  logic rst_sync_n;
  logic rst_tree_n;
  logic rst_local_n;

  cfe_sync u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  // One register for the partitions, which register it again, and one for
  // the top's own logic, so that every level resets on the same edge.
  always_ff @(posedge clk) begin
    rst_tree_n  <= rst_sync_n;
    rst_local_n <= rst_tree_n;
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                in_transfer;
  logic                in_reg_valid;
  logic [WORD_W-1:0]   in_reg_data;

  assign in_transfer = in_valid & in_ready;

  // The top's registers take enables rather than clock gates, so that the
  // clock trunk feeds one balanced tree with no gated branch beside it.
  // The input register loads whenever in_ready is high, valid or not, so
  // that its enable comes from a register rather than the in_valid port.
  // Its word is read only with in_reg_valid, and a row is held through its
  // beats because in_ready stays low until the last beat is loaded.
  always_ff @(posedge clk) begin
    if (in_ready)
      in_reg_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n)
      in_reg_valid <= 1'b0;
    else
      in_reg_valid <= in_transfer;
  end

  // Field decode
  logic [TYPE_W-1:0]   in_reg_type;
  logic [TAG_W-1:0]    in_reg_tag;
  logic                in_is_book;
  logic                in_is_row;
  logic                in_is_enable;
  logic                in_is_limit;
  logic                cfg_start;

  assign in_reg_type  = in_reg_data[TYPE_LSB +: TYPE_W];
  assign in_reg_tag   = in_reg_data[TAG_LSB +: TAG_W];
  assign in_is_book   = in_reg_valid & (in_reg_type == TYPE_BOOK);
  assign in_is_row    = in_reg_valid & (in_reg_type == TYPE_MAP_ROW);
  assign in_is_enable = in_reg_valid & (in_reg_type == TYPE_ENABLE);
  assign in_is_limit  = in_reg_valid & (in_reg_type == TYPE_LIMIT);
  assign cfg_start    = in_is_row | in_is_enable | in_is_limit;

  // --------------------------------------------------------------------------
  // Update path to the log
  // --------------------------------------------------------------------------
  logic                log_upd_ready;

  // --------------------------------------------------------------------------
  // Configuration decoder and bus
  // --------------------------------------------------------------------------
  logic [READERS-1:0]     cfg_valid_q;
  logic [1:0]             cfg_kind_q;
  logic [SUB_W-1:0]       cfg_sub_q;
  logic [3:0]             cfg_row_q;
  logic [1:0]             cfg_beat_q;
  logic [CFG_DATA_W-1:0]  cfg_data_q;
  logic [1:0]             row_beats_left;
  logic [1:0]             cfg_beat_next;
  logic                   cfg_data_load;

  assign cfg_beat_next = cfg_start ? 2'd0 : cfg_beat_q + 2'd1;
  assign cfg_data_load = cfg_start | (row_beats_left != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cfg_valid_q    <= '0;
      cfg_kind_q     <= CFG_ROW;
      cfg_sub_q      <= '0;
      cfg_row_q      <= '0;
      cfg_beat_q     <= '0;
      row_beats_left <= '0;
    end else if (cfg_start) begin
      cfg_valid_q    <= READERS'(1) << in_reg_tag[5:4];
      cfg_sub_q      <= in_reg_tag[3:0];
      cfg_row_q      <= in_reg_tag[9:6];
      cfg_beat_q     <= 2'd0;
      row_beats_left <= in_is_row ? 2'd3 : 2'd0;
      if (in_is_row)
        cfg_kind_q <= CFG_ROW;
      else if (in_is_enable)
        cfg_kind_q <= CFG_ENABLE;
      else
        cfg_kind_q <= CFG_LIMIT;
    end else if (row_beats_left != 2'd0) begin
      cfg_beat_q     <= cfg_beat_next;
      row_beats_left <= row_beats_left - 2'd1;
    end else begin
      cfg_valid_q    <= '0;
    end
  end

  // A row's four beats come from the input register, which holds the row
  // until in_ready rises again after the last beat is loaded.
  always_ff @(posedge clk) begin
    if (cfg_data_load)
      cfg_data_q <= in_reg_data[cfg_beat_next * CFG_DATA_W +: CFG_DATA_W];
  end

  // --------------------------------------------------------------------------
  // Input flow control
  // --------------------------------------------------------------------------
  logic [READERS-1:0]  reader_ready;
  logic [1:0]          row_hold;
  logic                in_ready_next;

  // The log's ready promises acceptance two cycles later, which covers a
  // transfer in the next cycle reaching the log one cycle after that.
  // in_ready falls from the synchronized reset two edges before the rest
  // of the engine resets, so no word is taken while the logic is in reset.
  assign in_ready_next = ~in_transfer
                       & (row_hold == 2'd0)
                       & log_upd_ready
                       & (&reader_ready)
                       & rst_sync_n;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      in_ready <= 1'b0;
      row_hold <= '0;
    end else begin
      in_ready <= in_ready_next;
      if (in_transfer & (in_data[TYPE_LSB +: TYPE_W] == TYPE_MAP_ROW))
        row_hold <= 2'd3;
      else if (row_hold != 2'd0)
        row_hold <= row_hold - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Log partition
  // --------------------------------------------------------------------------
  logic [POS_W-1:0]                  head;
  logic [NUM_LANES-1:0]              req_valid;
  logic [NUM_LANES*POS_W-1:0]        req_pos;
  logic [NUM_LANES-1:0]              req_hold;
  logic [NUM_LANES-1:0]              ret_valid;
  logic [NUM_LANES-1:0]              ret_entry_valid;
  logic [NUM_LANES-1:0]              ret_lapped;
  logic [NUM_LANES*TYPE_W-1:0]       ret_type;
  logic [NUM_LANES*KEY_W-1:0]        ret_key;
  logic [NUM_LANES*SEQ_W-1:0]        ret_seq;
  logic [NUM_LANES*RECORD_W-1:0]     ret_record;

  cfe_log u_log (
    .clk             (clk),
    .rst_n           (rst_tree_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0 +: LOG_CHAINS]),
    .scan_out        (scan_out[0 +: LOG_CHAINS]),
    .upd_valid       (in_is_book),
    .upd_key         (in_reg_data[KEY_LSB +: KEY_W]),
    .upd_seq         (in_reg_data[SEQ_LSB +: SEQ_W]),
    .upd_record      (in_reg_data[0 +: RECORD_W]),
    .upd_ready       (log_upd_ready),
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

  // --------------------------------------------------------------------------
  // Reader partitions
  // --------------------------------------------------------------------------
  logic [READERS-1:0]               rec_valid;
  logic [READERS*SUB_W-1:0]         rec_sub;
  logic [READERS*WORD_W-1:0]        rec_data;
  logic [READERS-1:0]               cred_valid;
  logic [READERS*SUB_W-1:0]         cred_sub;

  assign cred_valid = {cred3_valid, cred2_valid, cred1_valid, cred0_valid};
  assign cred_sub   = {cred3_sub, cred2_sub, cred1_sub, cred0_sub};

  cfe_reader u_reader0 (
    .clk             (clk),
    .rst_n           (rst_tree_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[LOG_CHAINS + 0 * READER_CHAINS +: READER_CHAINS]),
    .scan_out        (scan_out[LOG_CHAINS + 0 * READER_CHAINS +: READER_CHAINS]),
    .head            (head),
    .cfg_valid       (cfg_valid_q[0]),
    .cfg_kind        (cfg_kind_q),
    .cfg_sub         (cfg_sub_q),
    .cfg_row         (cfg_row_q),
    .cfg_beat        (cfg_beat_q),
    .cfg_data        (cfg_data_q),
    .ready           (reader_ready[0]),
    .req_valid       (req_valid[0 * LANES +: LANES]),
    .req_pos         (req_pos[0 * LANES * POS_W +: LANES * POS_W]),
    .req_hold        (req_hold[0 * LANES +: LANES]),
    .ret_valid       (ret_valid[0 * LANES +: LANES]),
    .ret_entry_valid (ret_entry_valid[0 * LANES +: LANES]),
    .ret_lapped      (ret_lapped[0 * LANES +: LANES]),
    .ret_type        (ret_type[0 * LANES * TYPE_W +: LANES * TYPE_W]),
    .ret_key         (ret_key[0 * LANES * KEY_W +: LANES * KEY_W]),
    .ret_seq         (ret_seq[0 * LANES * SEQ_W +: LANES * SEQ_W]),
    .ret_record      (ret_record[0 * LANES * RECORD_W +: LANES * RECORD_W]),
    .rec_valid       (rec_valid[0]),
    .rec_sub         (rec_sub[0 * SUB_W +: SUB_W]),
    .rec_data        (rec_data[0 * WORD_W +: WORD_W]),
    .cred_valid      (cred_valid[0]),
    .cred_sub        (cred_sub[0 * SUB_W +: SUB_W])
  );

  cfe_reader u_reader1 (
    .clk             (clk),
    .rst_n           (rst_tree_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[LOG_CHAINS + 1 * READER_CHAINS +: READER_CHAINS]),
    .scan_out        (scan_out[LOG_CHAINS + 1 * READER_CHAINS +: READER_CHAINS]),
    .head            (head),
    .cfg_valid       (cfg_valid_q[1]),
    .cfg_kind        (cfg_kind_q),
    .cfg_sub         (cfg_sub_q),
    .cfg_row         (cfg_row_q),
    .cfg_beat        (cfg_beat_q),
    .cfg_data        (cfg_data_q),
    .ready           (reader_ready[1]),
    .req_valid       (req_valid[1 * LANES +: LANES]),
    .req_pos         (req_pos[1 * LANES * POS_W +: LANES * POS_W]),
    .req_hold        (req_hold[1 * LANES +: LANES]),
    .ret_valid       (ret_valid[1 * LANES +: LANES]),
    .ret_entry_valid (ret_entry_valid[1 * LANES +: LANES]),
    .ret_lapped      (ret_lapped[1 * LANES +: LANES]),
    .ret_type        (ret_type[1 * LANES * TYPE_W +: LANES * TYPE_W]),
    .ret_key         (ret_key[1 * LANES * KEY_W +: LANES * KEY_W]),
    .ret_seq         (ret_seq[1 * LANES * SEQ_W +: LANES * SEQ_W]),
    .ret_record      (ret_record[1 * LANES * RECORD_W +: LANES * RECORD_W]),
    .rec_valid       (rec_valid[1]),
    .rec_sub         (rec_sub[1 * SUB_W +: SUB_W]),
    .rec_data        (rec_data[1 * WORD_W +: WORD_W]),
    .cred_valid      (cred_valid[1]),
    .cred_sub        (cred_sub[1 * SUB_W +: SUB_W])
  );

  cfe_reader u_reader2 (
    .clk             (clk),
    .rst_n           (rst_tree_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[LOG_CHAINS + 2 * READER_CHAINS +: READER_CHAINS]),
    .scan_out        (scan_out[LOG_CHAINS + 2 * READER_CHAINS +: READER_CHAINS]),
    .head            (head),
    .cfg_valid       (cfg_valid_q[2]),
    .cfg_kind        (cfg_kind_q),
    .cfg_sub         (cfg_sub_q),
    .cfg_row         (cfg_row_q),
    .cfg_beat        (cfg_beat_q),
    .cfg_data        (cfg_data_q),
    .ready           (reader_ready[2]),
    .req_valid       (req_valid[2 * LANES +: LANES]),
    .req_pos         (req_pos[2 * LANES * POS_W +: LANES * POS_W]),
    .req_hold        (req_hold[2 * LANES +: LANES]),
    .ret_valid       (ret_valid[2 * LANES +: LANES]),
    .ret_entry_valid (ret_entry_valid[2 * LANES +: LANES]),
    .ret_lapped      (ret_lapped[2 * LANES +: LANES]),
    .ret_type        (ret_type[2 * LANES * TYPE_W +: LANES * TYPE_W]),
    .ret_key         (ret_key[2 * LANES * KEY_W +: LANES * KEY_W]),
    .ret_seq         (ret_seq[2 * LANES * SEQ_W +: LANES * SEQ_W]),
    .ret_record      (ret_record[2 * LANES * RECORD_W +: LANES * RECORD_W]),
    .rec_valid       (rec_valid[2]),
    .rec_sub         (rec_sub[2 * SUB_W +: SUB_W]),
    .rec_data        (rec_data[2 * WORD_W +: WORD_W]),
    .cred_valid      (cred_valid[2]),
    .cred_sub        (cred_sub[2 * SUB_W +: SUB_W])
  );

  cfe_reader u_reader3 (
    .clk             (clk),
    .rst_n           (rst_tree_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[LOG_CHAINS + 3 * READER_CHAINS +: READER_CHAINS]),
    .scan_out        (scan_out[LOG_CHAINS + 3 * READER_CHAINS +: READER_CHAINS]),
    .head            (head),
    .cfg_valid       (cfg_valid_q[3]),
    .cfg_kind        (cfg_kind_q),
    .cfg_sub         (cfg_sub_q),
    .cfg_row         (cfg_row_q),
    .cfg_beat        (cfg_beat_q),
    .cfg_data        (cfg_data_q),
    .ready           (reader_ready[3]),
    .req_valid       (req_valid[3 * LANES +: LANES]),
    .req_pos         (req_pos[3 * LANES * POS_W +: LANES * POS_W]),
    .req_hold        (req_hold[3 * LANES +: LANES]),
    .ret_valid       (ret_valid[3 * LANES +: LANES]),
    .ret_entry_valid (ret_entry_valid[3 * LANES +: LANES]),
    .ret_lapped      (ret_lapped[3 * LANES +: LANES]),
    .ret_type        (ret_type[3 * LANES * TYPE_W +: LANES * TYPE_W]),
    .ret_key         (ret_key[3 * LANES * KEY_W +: LANES * KEY_W]),
    .ret_seq         (ret_seq[3 * LANES * SEQ_W +: LANES * SEQ_W]),
    .ret_record      (ret_record[3 * LANES * RECORD_W +: LANES * RECORD_W]),
    .rec_valid       (rec_valid[3]),
    .rec_sub         (rec_sub[3 * SUB_W +: SUB_W]),
    .rec_data        (rec_data[3 * WORD_W +: WORD_W]),
    .cred_valid      (cred_valid[3]),
    .cred_sub        (cred_sub[3 * SUB_W +: SUB_W])
  );

  // --------------------------------------------------------------------------
  // Record outputs
  // --------------------------------------------------------------------------
  assign rec0_valid = rec_valid[0];
  assign rec0_sub   = rec_sub[0 * SUB_W +: SUB_W];
  assign rec0_data  = rec_data[0 * WORD_W +: WORD_W];
  assign rec1_valid = rec_valid[1];
  assign rec1_sub   = rec_sub[1 * SUB_W +: SUB_W];
  assign rec1_data  = rec_data[1 * WORD_W +: WORD_W];
  assign rec2_valid = rec_valid[2];
  assign rec2_sub   = rec_sub[2 * SUB_W +: SUB_W];
  assign rec2_data  = rec_data[2 * WORD_W +: WORD_W];
  assign rec3_valid = rec_valid[3];
  assign rec3_sub   = rec_sub[3 * SUB_W +: SUB_W];
  assign rec3_data  = rec_data[3 * WORD_W +: WORD_W];

  // Top's own chains are stitched in layout
  assign scan_out[TOP_CHAIN0 +: TOP_CHAINS] = '0;

endmodule
