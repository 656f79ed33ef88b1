// Lorikeet-CCA: frequency-domain clear-channel assessment over four receive chains.
module lorikeet_cca
  import lkt_pkg::*;
#(
  parameter int LANES       = 2,
  parameter int SCAN_CHAINS = 10
) (
  // CLOCKS AND RESETS
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_smp,
  input  logic                   rst_smp_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  // SAMPLES
  input  logic                   smp_valid,
  input  logic [64*LANES-1:0]    smp_data,

  // REPORTS
  output logic                   rpt_valid,
  input  logic                   rpt_ready,
  output logic                   rpt_last,
  output logic [63:0]            rpt_data,

  // REGISTERS
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

  // RESET SYNCHRONISERS
  logic rst_core;
  logic rst_smp;
  logic rst_reg;

  reset_sync u_rst_core (.clk(clk_core), .rst_n(rst_core_n), .scan_mode(scan_mode), .rst(rst_core));
  reset_sync u_rst_smp  (.clk(clk_smp),  .rst_n(rst_smp_n),  .scan_mode(scan_mode), .rst(rst_smp));
  reset_sync u_rst_reg  (.clk(clk_reg),  .rst_n(rst_reg_n),  .scan_mode(scan_mode), .rst(rst_reg));

  // SAMPLE FIFO
  logic                  smp_valid_c;
  logic [64*LANES-1:0]   smp_data_c;
  logic                  smp_side_rst;
  logic                  fifo_overflow;

  sample_fifo #(.WIDTH(64*LANES)) u_fifo (
    .wclk         (clk_smp),
    .wrst         (rst_smp),
    .w_valid      (smp_valid),
    .w_data       (smp_data),
    .rclk         (clk_core),
    .rrst         (rst_core),
    .r_valid      (smp_valid_c),
    .r_data       (smp_data_c),
    .wside_rst    (smp_side_rst),
    .overflow     (fifo_overflow)
  );

  // REGISTER BRIDGE AND REGISTERS
  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  reg_bridge u_bridge (
    .clk_reg    (clk_reg),
    .rst_reg    (rst_reg),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .acc_req    (acc_req),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  logic           enable;
  logic           init_req;
  logic           clear_start;
  logic           clear_busy;
  logic [3:0]     avg_shift;
  logic [3:0]     floor_down;
  logic [3:0]     floor_up;
  logic [7:0]     energy_ratio;
  logic [31:0]    pre_thresh;
  logic [255:0]   ref_sel;
  logic           ta_req;
  logic           ta_write;
  logic [10:0]    ta_addr;
  logic [31:0]    ta_wdata;
  logic           ta_done;
  logic [31:0]    ta_rdata;
  logic           cnt_done;
  logic           cnt_lost;
  logic           cnt_bad;
  logic           cnt_dropped;

  reg_block #(.LANES(LANES)) u_regs (
    .clk           (clk_core),
    .rst           (rst_core),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .enable        (enable),
    .init_req      (init_req),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .avg_shift     (avg_shift),
    .floor_down    (floor_down),
    .floor_up      (floor_up),
    .energy_ratio  (energy_ratio),
    .pre_thresh    (pre_thresh),
    .ref_sel       (ref_sel),
    .fifo_overflow (fifo_overflow),
    .ta_req        (ta_req),
    .ta_write      (ta_write),
    .ta_addr       (ta_addr),
    .ta_wdata      (ta_wdata),
    .ta_done       (ta_done),
    .ta_rdata      (ta_rdata),
    .cnt_done      (cnt_done),
    .cnt_lost      (cnt_lost),
    .cnt_bad       (cnt_bad),
    .cnt_dropped   (cnt_dropped)
  );

  // FRAME SCHEDULER
  logic                 wr_en;
  logic [10:0]          wr_pos;
  logic [64*LANES-1:0]  wr_data;
  logic                 rd_en;
  logic                 rd_odd;
  logic [9:0]           rd_word;
  logic                 rd_zero;
  logic                 fft_pre_valid;
  logic                 fft_pre_start;
  logic                 fft_in_valid;
  logic                 fft_in_start;
  logic [TAG_W-1:0]     fft_in_tag;

  frame_sched #(.WIDTH(64*LANES)) u_sched (
    .clk           (clk_core),
    .rst           (rst_core),
    .enable        (enable),
    .smp_side_rst  (smp_side_rst),
    .smp_valid     (smp_valid_c),
    .smp_data      (smp_data_c),
    .wr_en         (wr_en),
    .wr_pos        (wr_pos),
    .wr_data       (wr_data),
    .rd_en         (rd_en),
    .rd_odd        (rd_odd),
    .rd_word       (rd_word),
    .rd_zero       (rd_zero),
    .fft_pre_valid (fft_pre_valid),
    .fft_pre_start (fft_pre_start),
    .fft_in_valid  (fft_in_valid),
    .fft_in_start  (fft_in_start),
    .fft_in_tag    (fft_in_tag),
    .lost          (cnt_lost)
  );

  // LANES
  logic [LANES-1:0]            bin_valid;
  logic [LANES-1:0]            bin_start;
  logic [LANES-1:0][9:0]       bin_q;
  logic [LANES-1:0][TAG_W-1:0] bin_tag;
  logic [63:0]                 ref_k;
  logic [63:0]                 ref_km1;
  logic [LANES-1:0]            pw_done;
  logic [LANES-1:0][TAG_W-1:0] pw_tag;
  logic [LANES*16-1:0]         pw_flags;
  logic [LANES*16*SUM_W-1:0]   pw_sums;
  logic [LANES-1:0]            sc_valid;
  logic [LANES-1:0][5:0]       sc_idx;
  logic [LANES*SCORE_W-1:0]    sc_val;
  logic [LANES-1:0][3:0]       sc_spec;
  logic [LANES-1:0]            sc_last;
  logic [LANES-1:0][TAG_W-1:0] sc_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk           (clk_core),
      .rst           (rst_core),
      .wr_en         (wr_en),
      .wr_pos        (wr_pos),
      .wr_data       (wr_data[64*l +: 64]),
      .rd_en         (rd_en),
      .rd_odd        (rd_odd),
      .rd_word       (rd_word),
      .rd_zero       (rd_zero),
      .fft_pre_valid (fft_pre_valid),
      .fft_pre_start (fft_pre_start),
      .fft_in_valid  (fft_in_valid),
      .fft_in_start  (fft_in_start),
      .fft_in_tag    (fft_in_tag),
      .bin_valid     (bin_valid[l]),
      .bin_start     (bin_start[l]),
      .bin_q         (bin_q[l]),
      .bin_tag       (bin_tag[l]),
      .init_req      (init_req),
      .avg_shift     (avg_shift),
      .floor_down    (floor_down),
      .floor_up      (floor_up),
      .energy_ratio  (energy_ratio),
      .ref_sel       (ref_sel),
      .ref_k         (ref_k),
      .ref_km1       (ref_km1),
      .pw_done       (pw_done[l]),
      .pw_tag        (pw_tag[l]),
      .pw_flags      (pw_flags[16*l +: 16]),
      .pw_sums       (pw_sums[16*SUM_W*l +: 16*SUM_W]),
      .sc_valid      (sc_valid[l]),
      .sc_idx        (sc_idx[l]),
      .sc_val        (sc_val[SCORE_W*l +: SCORE_W]),
      .sc_spec       (sc_spec[l]),
      .sc_last       (sc_last[l]),
      .sc_tag        (sc_tag[l])
    );
  end

  // REFERENCE TABLE
  // Lanes run in lock step, so lane 0's bin position addresses the table for all.
  ref_table u_reftab (
    .clk         (clk_core),
    .rst         (rst_core),
    .bin_valid   (bin_valid[0]),
    .bin_q       (bin_q[0]),
    .ref_k       (ref_k),
    .ref_km1     (ref_km1),
    .acc_req     (ta_req),
    .acc_write   (ta_write),
    .acc_addr    (ta_addr),
    .acc_wdata   (ta_wdata),
    .acc_done    (ta_done),
    .acc_rdata   (ta_rdata),
    .clear_start (clear_start),
    .clear_busy  (clear_busy)
  );

  // DECISION AND REPORT FIFO
  // Lanes run in lock step, so lane 0's bins mark where a frame set begins and ends.
  logic        set_first_bin;
  logic        set_last_bin;
  logic        rq_wr;
  logic [63:0] rq_data;
  logic        rq_last;
  logic        rq_room;

  assign set_first_bin = bin_valid[0] & bin_start[0];
  assign set_last_bin  = bin_valid[0] & ~bin_tag[0][TAG_DUMMY] & (bin_q[0] == 10'd1023);

  decision #(.LANES(LANES)) u_decide (
    .clk         (clk_core),
    .rst         (rst_core),
    .first_bin   (set_first_bin),
    .last_bin    (set_last_bin),
    .pw_done     (pw_done[0]),
    .pw_tag      (pw_tag[0]),
    .pw_flags    (pw_flags),
    .pw_sums     (pw_sums),
    .sc_valid    (sc_valid[0]),
    .sc_idx      (sc_idx[0]),
    .sc_val      (sc_val),
    .sc_spec     (sc_spec[0]),
    .sc_last     (sc_last[0]),
    .sc_tag      (sc_tag[0]),
    .pre_thresh  (pre_thresh),
    .rq_wr       (rq_wr),
    .rq_data     (rq_data),
    .rq_last     (rq_last),
    .rq_room     (rq_room),
    .cnt_done    (cnt_done),
    .cnt_bad     (cnt_bad),
    .cnt_dropped (cnt_dropped)
  );

  report_fifo u_rptq (
    .clk       (clk_core),
    .rst       (rst_core),
    .wr        (rq_wr),
    .wdata     (rq_data),
    .wlast     (rq_last),
    .room      (rq_room),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data)
  );

endmodule
