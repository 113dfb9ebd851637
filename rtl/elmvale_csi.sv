// Rank, precoder and CQI selection engine for one downlink carrier group.
module elmvale_csi #(
  parameter int LANE_GROUPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sinr_valid,
  output logic        sinr_ready,
  input  logic [63:0] sinr_data,

  output logic        res_valid,
  output logic [47:0] res_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = 8'd0;

  // The slices register the feed bus on arrival, which costs one edge of
  // latency. With one lane group a rank 4 word takes four slots and its
  // result already leaves at edge 14, so the copy is left out there, where
  // the broadcast is only 12 bits wide.
  localparam bit LOCAL_COPY = LANE_GROUPS > 1;

  // RESET

  logic reset_seen;
  logic rst;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .reset_seen (reset_seen),
    .rst        (rst)
  );

  // INGRESS

  logic        word_valid;
  logic        word_first;
  logic        word_close;
  logic        word_store;
  logic [1:0]  word_rank;
  logic [47:0] word_sinr;
  logic [10:0] word_number;
  logic        word_bank;
  logic [5:0]  word_precoder;
  logic [3:0]  word_error;
  logic [10:0] word_first_number;
  logic        word_report_end;

  logic        pass_hold;
  logic        pass_done;
  logic        pass_done_bank;
  logic        report_word_sent;

  logic        cfg_load;
  logic [3:0]  cfg_cqi;
  logic [11:0] cfg_beta;
  logic [15:0] cfg_thr;
  logic [20:0] cfg_tnsb;
  logic [15:0] cfg_se;
  logic [4:0]  nsb;

  ingress #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_ingress (
    .clk               (clk),
    .rst               (rst),
    .reset_seen        (reset_seen),
    .scan_en           (scan_en),
    .sinr_valid        (sinr_valid),
    .sinr_ready        (sinr_ready),
    .sinr_data         (sinr_data),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_close        (word_close),
    .word_store        (word_store),
    .word_rank         (word_rank),
    .word_sinr         (word_sinr),
    .word_number       (word_number),
    .word_bank         (word_bank),
    .word_precoder     (word_precoder),
    .word_error        (word_error),
    .word_first_number (word_first_number),
    .word_report_end   (word_report_end),
    .pass_hold         (pass_hold),
    .pass_done         (pass_done),
    .pass_done_bank    (pass_done_bank),
    .report_word_sent  (report_word_sent),
    .cfg_load          (cfg_load),
    .cfg_cqi           (cfg_cqi),
    .cfg_beta          (cfg_beta),
    .cfg_thr           (cfg_thr),
    .cfg_tnsb          (cfg_tnsb),
    .cfg_se            (cfg_se),
    .nsb               (nsb)
  );

  // SINR BUFFER

  logic        read_request;
  logic        read_bank;
  logic [10:0] read_word;
  logic        read_valid;
  logic [47:0] read_sinr;

  sinr_buffer u_sinr_buffer (
    .clk          (clk),
    .rst          (rst),
    .write_valid  (word_store),
    .write_bank   (word_bank),
    .write_word   (word_number),
    .write_sinr   (word_sinr),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_word    (read_word),
    .read_valid   (read_valid),
    .read_sinr    (read_sinr)
  );

  // LANE FEED

  logic                      feed_valid;
  logic                      feed_pass;
  logic                      feed_first;
  logic                      feed_last;
  logic [1:0]                feed_rank;
  logic [LANE_GROUPS-1:0]    feed_use;
  logic [12*LANE_GROUPS-1:0] feed_sinr;

  logic        hyp_valid;
  logic [5:0]  hyp_precoder;
  logic [1:0]  hyp_rank;
  logic [3:0]  hyp_err;
  logic [10:0] hyp_addr;
  logic        hyp_last;
  logic        hyp_bank;
  logic        subband_valid;
  logic [1:0]  pass_rank;

  lane_feed #(
    .LANE_GROUPS (LANE_GROUPS),
    .LOCAL_COPY  (LOCAL_COPY)
  ) u_lane_feed (
    .clk               (clk),
    .rst               (rst),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_close        (word_close),
    .word_rank         (word_rank),
    .word_sinr         (word_sinr),
    .word_precoder     (word_precoder),
    .word_error        (word_error),
    .word_first_number (word_first_number),
    .word_report_end   (word_report_end),
    .word_bank         (word_bank),
    .read_valid        (read_valid),
    .read_sinr         (read_sinr),
    .pass_rank         (pass_rank),
    .feed_valid        (feed_valid),
    .feed_pass         (feed_pass),
    .feed_first        (feed_first),
    .feed_last         (feed_last),
    .feed_rank         (feed_rank),
    .feed_use          (feed_use),
    .feed_sinr         (feed_sinr),
    .hyp_valid         (hyp_valid),
    .hyp_precoder      (hyp_precoder),
    .hyp_rank          (hyp_rank),
    .hyp_err           (hyp_err),
    .hyp_addr          (hyp_addr),
    .hyp_last          (hyp_last),
    .hyp_bank          (hyp_bank),
    .subband_valid     (subband_valid)
  );

  // CQI SLICES

  logic [15:1] wb_pass;
  logic [15:1] sb_pass;

  for (genvar c = 1; c <= 15; c++) begin : g_slice
    cqi_slice #(
      .CQI         (c),
      .LANE_GROUPS (LANE_GROUPS),
      .LOCAL_COPY  (LOCAL_COPY)
    ) u_slice (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .feed_valid (feed_valid),
      .feed_pass  (feed_pass),
      .feed_first (feed_first),
      .feed_last  (feed_last),
      .feed_rank  (feed_rank),
      .feed_use   (feed_use),
      .feed_sinr  (feed_sinr),
      .cfg_load   (cfg_load),
      .cfg_cqi    (cfg_cqi),
      .cfg_beta   (cfg_beta),
      .cfg_thr    (cfg_thr),
      .cfg_tnsb   (cfg_tnsb),
      .wb_pass    (wb_pass[c]),
      .sb_pass    (sb_pass[c])
    );
  end

  // RATE SEARCH

  logic        res_strobe;
  logic [47:0] res_word;
  logic        win_strobe;
  logic        win_found;
  logic [5:0]  win_precoder;
  logic [1:0]  win_rank;
  logic [3:0]  win_cqi;
  logic [17:0] win_rate;
  logic [10:0] win_addr;
  logic        win_bank;

  rate_search u_rate_search (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .hyp_valid    (hyp_valid),
    .wb_pass      (wb_pass),
    .hyp_precoder (hyp_precoder),
    .hyp_rank     (hyp_rank),
    .hyp_err      (hyp_err),
    .hyp_addr     (hyp_addr),
    .hyp_last     (hyp_last),
    .hyp_bank     (hyp_bank),
    .cfg_load     (cfg_load),
    .cfg_cqi      (cfg_cqi),
    .cfg_se       (cfg_se),
    .res_word     (res_word),
    .res_strobe   (res_strobe),
    .win_strobe   (win_strobe),
    .win_found    (win_found),
    .win_precoder (win_precoder),
    .win_rank     (win_rank),
    .win_cqi      (win_cqi),
    .win_rate     (win_rate),
    .win_addr     (win_addr),
    .win_bank     (win_bank)
  );

  // SUBBAND PASS AND OUTPUT PORT

  subband_pass #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_subband_pass (
    .clk              (clk),
    .rst              (rst),
    .reset_seen       (reset_seen),
    .scan_en          (scan_en),
    .win_strobe       (win_strobe),
    .win_found        (win_found),
    .win_precoder     (win_precoder),
    .win_rank         (win_rank),
    .win_cqi          (win_cqi),
    .win_rate         (win_rate),
    .win_addr         (win_addr),
    .win_bank         (win_bank),
    .res_strobe       (res_strobe),
    .res_word         (res_word),
    .subband_valid    (subband_valid),
    .sb_pass          (sb_pass),
    .nsb              (nsb),
    .pass_hold        (pass_hold),
    .pass_rank        (pass_rank),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_word        (read_word),
    .pass_done        (pass_done),
    .pass_done_bank   (pass_done_bank),
    .report_word_sent (report_word_sent),
    .res_valid        (res_valid),
    .res_data         (res_data)
  );

endmodule
