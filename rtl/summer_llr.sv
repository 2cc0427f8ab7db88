// Summer-LLR soft-read combiner and LLR mapper
module summer_llr #(
  parameter int LANES = 64,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   core_clk,
  input  logic                   ch_clk,
  input  logic                   pclk,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   ch_rst_n,
  input  logic                   pclk_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [127:0]           in_data,
  input  logic [1:0]             in_slot,
  input  logic [3:0]             in_rank,
  input  logic [10:0]            in_column,
  output logic                   llr_valid,
  input  logic                   llr_ready,
  output logic [4*LANES-1:0]     llr_data,
  output logic [1:0]             llr_slot,
  output logic                   llr_last,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq
);

  // clocks
  logic [3:0] occ_control;
  logic       core_clock;
  logic       ch_clock;
  logic       apb_clock;

  occ_ctrl u_occ_ctrl (
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[SCAN_CHAINS-1]),
    .scan_out (scan_out[SCAN_CHAINS-1]),
    .control  (occ_control)
  );

  // The other chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-2:0] = '0;

  occ u_occ_a (
    .pll_clk       (core_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_enable(occ_control[0]),
    .two_pulses    (occ_control[1]),
    .clk_out       (core_clock)
  );

  occ u_occ_b (
    .pll_clk       (ch_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_enable(occ_control[2]),
    .two_pulses    (occ_control[3]),
    .clk_out       (ch_clock)
  );

  clock_mux u_pclk_mux (
    .clk0   (pclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(apb_clock)
  );

  // resets
  logic core_reset_n;
  logic ch_reset_n;
  logic apb_reset_n;

  reset_sync u_core_rst_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_ch_rst_sync (
    .clk      (ch_clock),
    .rst_n_in (ch_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ch_reset_n)
  );

  reset_sync u_pclk_rst_sync (
    .clk      (apb_clock),
    .rst_n_in (pclk_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_reset_n)
  );

  // ingress
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_slot;
  logic [3:0]   head_rank;
  logic [10:0]  head_column;
  logic         pop;
  logic         fifo_empty;

  ingress_fifo u_ingress (
    .ch_clock    (ch_clock),
    .core_clock  (core_clock),
    .ch_rst_n    (ch_rst_n),
    .core_rst_n  (core_rst_n),
    .ch_reset_n  (ch_reset_n),
    .core_reset_n(core_reset_n),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_slot     (in_slot),
    .in_rank     (in_rank),
    .in_column   (in_column),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_slot   (head_slot),
    .head_rank   (head_rank),
    .head_column (head_column),
    .empty       (fifo_empty)
  );

  // check
  logic [1:0]   lookup_slot;
  logic [3:0]   lookup_rank;
  logic [6:0]   lookup_column;
  logic [3:0]   lookup_column_count;
  logic [7:0]   lookup_rank_count;
  logic [7:0]   slot_states;
  logic [15:0]  read_counts;
  logic         accept;
  logic         drop;
  logic [1:0]   check_slot;
  logic [3:0]   check_rank;
  logic [6:0]   check_column;
  logic [3:0]   new_column_count;
  logic [7:0]   new_rank_count;
  logic         column_done;
  logic [19:0]  drop_tag;
  logic         window_full;
  logic         beat_push;
  logic         beat_load;
  logic [1:0]   beat_slot;
  logic [6:0]   beat_column;
  logic         beat_first;
  logic [127:0] beat_data;
  logic         aligner_idle;
  logic         arm_valid;
  logic [1:0]   arm_slot;
  logic [3:0]   arm_read_count;
  logic [7:0]   arm_table;

  aligner u_aligner (
    .clk                (core_clock),
    .reset_n            (core_reset_n),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_slot          (head_slot),
    .head_rank          (head_rank),
    .head_column        (head_column),
    .pop                (pop),
    .lookup_slot        (lookup_slot),
    .lookup_rank        (lookup_rank),
    .lookup_column      (lookup_column),
    .lookup_column_count(lookup_column_count),
    .lookup_rank_count  (lookup_rank_count),
    .slot_states        (slot_states),
    .read_counts        (read_counts),
    .arm_valid          (arm_valid),
    .arm_slot           (arm_slot),
    .accept             (accept),
    .drop               (drop),
    .check_slot         (check_slot),
    .check_rank         (check_rank),
    .check_column       (check_column),
    .new_column_count   (new_column_count),
    .new_rank_count     (new_rank_count),
    .column_done        (column_done),
    .drop_tag           (drop_tag),
    .window_full        (window_full),
    .beat_push          (beat_push),
    .beat_load          (beat_load),
    .beat_slot          (beat_slot),
    .beat_column        (beat_column),
    .beat_first         (beat_first),
    .beat_data          (beat_data),
    .idle               (aligner_idle)
  );

  // scheduler
  logic         map_request;
  logic         map_group;
  logic [7:0]   map_address;
  logic         map_grant;
  logic         issue_beat_valid;
  logic         issue_beat_group;
  logic         issue_beat_first;
  logic [7:0]   issue_beat_address;
  logic [127:0] issue_beat_data;
  logic         issue_map_valid;
  logic         issue_map_group;
  logic [7:0]   issue_map_address;
  logic         retire_valid;
  logic [1:0]   retire_slot;

  bank_scheduler u_scheduler (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .push              (beat_push),
    .push_load         (beat_load),
    .push_slot         (beat_slot),
    .push_column       (beat_column),
    .push_first        (beat_first),
    .push_data         (beat_data),
    .window_full       (window_full),
    .map_request       (map_request),
    .map_group         (map_group),
    .map_address       (map_address),
    .map_grant         (map_grant),
    .issue_beat_valid  (issue_beat_valid),
    .issue_beat_group  (issue_beat_group),
    .issue_beat_first  (issue_beat_first),
    .issue_beat_address(issue_beat_address),
    .issue_beat_data   (issue_beat_data),
    .issue_map_valid   (issue_map_valid),
    .issue_map_group   (issue_map_group),
    .issue_map_address (issue_map_address),
    .retire_valid      (retire_valid),
    .retire_slot       (retire_slot)
  );

  // slots
  logic         abort_valid;
  logic [1:0]   abort_slot;
  logic [3:0]   done_clear;
  logic [2:0]   error_clear;
  logic         arm_refused;
  logic         abort_refused;
  logic         queue_valid;
  logic [1:0]   queue_slot;
  logic [7:0]   queue_table;
  logic         map_start;
  logic         map_release;
  logic [1:0]   map_release_slot;
  logic [3:0]   done;
  logic [2:0]   error;
  logic [19:0]  error_tag;
  logic [15:0]  drop_count;
  logic [59:0]  rank_mask;
  logic         ingress_empty;

  slot_tracker u_tracker (
    .clk                (core_clock),
    .reset_n            (core_reset_n),
    .lookup_slot        (lookup_slot),
    .lookup_rank        (lookup_rank),
    .lookup_column      (lookup_column),
    .lookup_column_count(lookup_column_count),
    .lookup_rank_count  (lookup_rank_count),
    .accept             (accept),
    .drop               (drop),
    .check_slot         (check_slot),
    .check_rank         (check_rank),
    .check_column       (check_column),
    .new_column_count   (new_column_count),
    .new_rank_count     (new_rank_count),
    .column_done        (column_done),
    .drop_tag           (drop_tag),
    .retire_valid       (retire_valid),
    .retire_slot        (retire_slot),
    .arm_valid          (arm_valid),
    .arm_slot           (arm_slot),
    .arm_read_count     (arm_read_count),
    .arm_table          (arm_table),
    .abort_valid        (abort_valid),
    .abort_slot         (abort_slot),
    .done_clear         (done_clear),
    .error_clear        (error_clear),
    .arm_refused        (arm_refused),
    .abort_refused      (abort_refused),
    .queue_valid        (queue_valid),
    .queue_slot         (queue_slot),
    .queue_table        (queue_table),
    .map_start          (map_start),
    .map_release        (map_release),
    .map_release_slot   (map_release_slot),
    .pipeline_idle      (fifo_empty & aligner_idle),
    .slot_states        (slot_states),
    .read_counts        (read_counts),
    .done               (done),
    .error              (error),
    .error_tag          (error_tag),
    .drop_count         (drop_count),
    .rank_mask          (rank_mask),
    .ingress_empty      (ingress_empty)
  );

  // banks
  logic [127:0] bank_data [8];

  for (genvar b = 0; b < 8; b++) begin : gen_lane
    bank_lane #(
      .GROUP(1'(b / 4))
    ) u_lane (
      .clk         (core_clock),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .beat_valid  (issue_beat_valid),
      .beat_group  (issue_beat_group),
      .beat_first  (issue_beat_first),
      .beat_address(issue_beat_address),
      .beat_sense  (issue_beat_data[32*(b%4) +: 32]),
      .map_valid   (issue_map_valid),
      .map_group   (issue_map_group),
      .map_address (issue_map_address),
      .read_data   (bank_data[b])
    );
  end

  // mapper
  logic        fetch_valid;
  logic [7:0]  fetch_index;
  logic        table_load;
  logic [63:0] table_data;
  logic        column_strobe;
  logic        column_group;

  mapper_ctrl #(
    .LANES(LANES)
  ) u_mapper_ctrl (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .queue_valid     (queue_valid),
    .queue_slot      (queue_slot),
    .queue_table     (queue_table),
    .map_start       (map_start),
    .map_release     (map_release),
    .map_release_slot(map_release_slot),
    .fetch_valid     (fetch_valid),
    .fetch_index     (fetch_index),
    .table_load      (table_load),
    .map_request     (map_request),
    .map_group       (map_group),
    .map_address     (map_address),
    .map_grant       (map_grant),
    .column_strobe   (column_strobe),
    .column_group    (column_group),
    .llr_ready       (llr_ready),
    .llr_valid       (llr_valid),
    .llr_slot        (llr_slot),
    .llr_last        (llr_last)
  );

  mapper_half #(
    .LANES(LANES)
  ) u_map_west (
    .clk          (core_clock),
    .reset_n      (core_reset_n),
    .group0_lower (bank_data[0]),
    .group0_upper (bank_data[2]),
    .group1_lower (bank_data[4]),
    .group1_upper (bank_data[6]),
    .column_strobe(column_strobe),
    .column_group (column_group),
    .table_load   (table_load),
    .table_word   (table_data),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data[2*LANES-1:0])
  );

  mapper_half #(
    .LANES(LANES)
  ) u_map_south (
    .clk          (core_clock),
    .reset_n      (core_reset_n),
    .group0_lower (bank_data[1]),
    .group0_upper (bank_data[3]),
    .group1_lower (bank_data[5]),
    .group1_upper (bank_data[7]),
    .column_strobe(column_strobe),
    .column_group (column_group),
    .table_load   (table_load),
    .table_word   (table_data),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data[4*LANES-1:2*LANES])
  );

  // table memory and registers
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_index;
  logic [63:0] access_data;
  logic        access_grant;

  llr_table u_table (
    .clk           (core_clock),
    .fetch_valid   (fetch_valid),
    .fetch_index   (fetch_index),
    .access_request(access_request),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_data   (access_data),
    .access_grant  (access_grant),
    .read_data     (table_data)
  );

  logic        creg_valid;
  logic        creg_write;
  logic [11:2] creg_addr;
  logic [63:0] creg_wdata;
  logic        creg_ack;
  logic [31:0] creg_rdata;
  logic        creg_err;
  logic [3:0]  core_done;
  logic        core_error;

  core_regs u_core_regs (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .creg_valid    (creg_valid),
    .creg_write    (creg_write),
    .creg_addr     (creg_addr),
    .creg_wdata    (creg_wdata),
    .creg_ack      (creg_ack),
    .creg_rdata    (creg_rdata),
    .creg_err      (creg_err),
    .core_done     (core_done),
    .core_error    (core_error),
    .slot_states   (slot_states),
    .ingress_empty (ingress_empty),
    .done          (done),
    .error         (error),
    .error_tag     (error_tag),
    .drop_count    (drop_count),
    .rank_mask     (rank_mask),
    .arm_valid     (arm_valid),
    .arm_slot      (arm_slot),
    .arm_read_count(arm_read_count),
    .arm_table     (arm_table),
    .abort_valid   (abort_valid),
    .abort_slot    (abort_slot),
    .done_clear    (done_clear),
    .error_clear   (error_clear),
    .arm_refused   (arm_refused),
    .abort_refused (abort_refused),
    .access_request(access_request),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_data   (access_data),
    .access_grant  (access_grant),
    .table_data    (table_data)
  );

  // APB
  logic        request_valid;
  logic        request_write;
  logic [11:2] request_addr;
  logic [63:0] request_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_ready;

  apb_regs u_apb_regs (
    .pclk           (apb_clock),
    .pclk_rst_n     (pclk_rst_n),
    .pclk_sync_rst_n(apb_reset_n),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .core_done      (core_done),
    .core_error     (core_error),
    .core_ready     (core_ready),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  apb_bridge u_apb_bridge (
    .pclk           (apb_clock),
    .pclk_rst_n     (pclk_rst_n),
    .pclk_sync_rst_n(apb_reset_n),
    .test_mode      (test_mode),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_ready     (core_ready),
    .core_clk       (core_clock),
    .core_sync_rst_n(core_reset_n),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_ack       (creg_ack),
    .creg_rdata     (creg_rdata),
    .creg_err       (creg_err)
  );

endmodule
