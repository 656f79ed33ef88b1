// One lane: input buffer, streaming FFT, power unit and differential correlator for two chains.
module lane
  import lkt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // BUFFER WRITE
  input  logic                   wr_en,
  input  logic [10:0]            wr_pos,
  input  logic [63:0]            wr_data,

  // BUFFER READ AND FFT INPUT CONTROL
  input  logic                   rd_en,
  input  logic                   rd_odd,
  input  logic [9:0]             rd_word,
  input  logic                   rd_zero,
  input  logic                   fft_pre_valid,
  input  logic                   fft_pre_start,
  input  logic                   fft_in_valid,
  input  logic                   fft_in_start,
  input  logic [TAG_W-1:0]       fft_in_tag,

  // FFT OUTPUT, FOR THE SHARED REFERENCE TABLE AND SHADOW CAPTURE
  output logic                   bin_valid,
  output logic                   bin_start,
  output logic [9:0]             bin_q,
  output logic [TAG_W-1:0]       bin_tag,

  // PARAMETERS
  input  logic                   init_req,
  input  logic [3:0]             avg_shift,
  input  logic [3:0]             floor_down,
  input  logic [3:0]             floor_up,
  input  logic [7:0]             energy_ratio,
  input  logic [255:0]           ref_sel,
  input  logic [63:0]            ref_k,
  input  logic [63:0]            ref_km1,

  // POWER RESULT
  output logic                   pw_done,
  output logic [TAG_W-1:0]       pw_tag,
  output logic [15:0]            pw_flags,
  output logic [16*SUM_W-1:0]    pw_sums,

  // SCORES
  output logic                   sc_valid,
  output logic [5:0]             sc_idx,
  output logic [SCORE_W-1:0]     sc_val,
  output logic [3:0]             sc_spec,
  output logic                   sc_last,
  output logic [TAG_W-1:0]       sc_tag
);

  logic [15:0] smp_re;
  logic [15:0] smp_im;
  logic [15:0] bin_re;
  logic [15:0] bin_im;

  // INPUT BUFFER
  input_buffer u_ibuf (
    .clk      (clk),
    .rst      (rst),
    .wr_en    (wr_en),
    .wr_pos   (wr_pos),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_odd   (rd_odd),
    .rd_word  (rd_word),
    .rd_zero  (rd_zero),
    .out_re   (smp_re),
    .out_im   (smp_im)
  );

  // FFT
  fft u_fft (
    .clk       (clk),
    .rst       (rst),
    .pre_valid (fft_pre_valid),
    .pre_start (fft_pre_start),
    .in_valid  (fft_in_valid),
    .in_start  (fft_in_start),
    .in_tag    (fft_in_tag),
    .in_re     (smp_re),
    .in_im     (smp_im),
    .out_valid (bin_valid),
    .out_start (bin_start),
    .out_q     (bin_q),
    .out_tag   (bin_tag),
    .out_re    (bin_re),
    .out_im    (bin_im)
  );

  // POWER UNIT
  power_unit u_power (
    .clk          (clk),
    .rst          (rst),
    .bin_valid    (bin_valid),
    .bin_start    (bin_start),
    .bin_q        (bin_q),
    .bin_tag      (bin_tag),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .init_req     (init_req),
    .avg_shift    (avg_shift),
    .floor_down   (floor_down),
    .floor_up     (floor_up),
    .energy_ratio (energy_ratio),
    .done         (pw_done),
    .done_tag     (pw_tag),
    .flags        (pw_flags),
    .sums         (pw_sums)
  );

  // CORRELATOR
  correlator u_corr (
    .clk       (clk),
    .rst       (rst),
    .bin_valid (bin_valid),
    .bin_start (bin_start),
    .bin_q     (bin_q),
    .bin_tag   (bin_tag),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .ref_sel   (ref_sel),
    .ref_k     (ref_k),
    .ref_km1   (ref_km1),
    .sc_valid  (sc_valid),
    .sc_idx    (sc_idx),
    .sc_val    (sc_val),
    .sc_spec   (sc_spec),
    .sc_last   (sc_last),
    .sc_tag    (sc_tag)
  );

endmodule
