// Input buffer of one lane: a ring of 1536 samples for each of its two chains, three 256x64 banks per chain.
module input_buffer (
  input  logic        clk,
  input  logic        rst,

  // WRITE
  input  logic        wr_en,
  input  logic [10:0] wr_pos,
  input  logic [63:0] wr_data,

  // READ
  input  logic        rd_en,
  input  logic        rd_odd,
  input  logic [9:0]  rd_word,
  input  logic        rd_zero,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int CHAINS = 2;
  localparam int BANKS  = 3;

  logic [63:0] bank_rdata [CHAINS][BANKS];

  // CHAINS
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic [9:0]  word_pos;      // ring word of this chain
    logic [31:0] lower;         // first sample of the pair
    logic        wq_valid;      // write register
    logic [1:0]  wq_bank;
    logic [7:0]  wq_addr;
    logic [63:0] wq_word;
    logic        rd_chain;
    logic        blocked;

    // The odd chain's ring runs 256 samples behind the even chain's.
    if (c == 0) begin : g_even
      assign word_pos = wr_pos[10:1];
    end else begin : g_odd
      assign word_pos = (wr_pos[10:1] < 10'd128) ? wr_pos[10:1] + 10'd640 : wr_pos[10:1] - 10'd128;
    end

    // WRITE REGISTER
    // A word waits here for one cycle when a read takes its bank. Reads come at most every other cycle, so it
    // is always free again before the next pair completes.
    always_ff @(posedge clk) begin
      if (wr_en & ~wr_pos[0]) begin
        lower <= wr_data[32*c +: 32];
      end
    end

    always_ff @(posedge clk) begin
      if (wr_en & wr_pos[0]) begin
        wq_bank <= word_pos[9:8];
        wq_addr <= word_pos[7:0];
        wq_word <= {wr_data[32*c +: 32], lower};
      end
    end

    assign rd_chain = rd_en & (rd_odd == 1'(c));
    assign blocked  = rd_chain & (rd_word[9:8] == wq_bank);

    always_ff @(posedge clk) begin
      if (rst) begin
        wq_valid <= 1'b0;
      end else if (wr_en & wr_pos[0]) begin
        wq_valid <= 1'b1;
      end else if (~blocked) begin
        wq_valid <= 1'b0;
      end
    end

    // BANKS
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic hit;
      logic go;

      assign hit = rd_chain & (rd_word[9:8] == 2'(b));
      assign go  = wq_valid & (wq_bank == 2'(b)) & ~hit;

      sram_sp_256x64 u_bank (
        .clk   (clk),
        .req   (hit | go),
        .write (~hit),
        .addr  (hit ? rd_word[7:0] : wq_addr),
        .wdata (wq_word),
        .rdata (bank_rdata[c][b])
      );
    end
  end

  // READ ALIGNMENT
  // Bank data arrive three cycles after the read; the lower sample goes out in the fourth, the upper in the fifth.
  logic [2:0] read_pipe;
  logic [2:0] zero_pipe;
  logic [2:0] chain_pipe;
  logic [1:0] bank_pipe [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      zero_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], rd_en};
      zero_pipe <= {zero_pipe[1:0], rd_zero};
    end
  end

  always_ff @(posedge clk) begin
    chain_pipe   <= {chain_pipe[1:0], rd_odd};
    bank_pipe[0] <= rd_word[9:8];
    bank_pipe[1] <= bank_pipe[0];
    bank_pipe[2] <= bank_pipe[1];
  end

  // OUTPUT REGISTER
  logic [63:0] word;
  logic [31:0] sample;
  logic [31:0] upper;

  always_comb begin
    case (bank_pipe[2])
      2'd0:    word = bank_rdata[chain_pipe[2]][0];
      2'd1:    word = bank_rdata[chain_pipe[2]][1];
      default: word = bank_rdata[chain_pipe[2]][2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst | zero_pipe[2]) begin
      sample <= '0;
      upper  <= '0;
    end else if (read_pipe[2]) begin
      sample <= word[31:0];
      upper  <= word[63:32];
    end else begin
      sample <= upper;
    end
  end

  assign out_re = sample[15:0];
  assign out_im = sample[31:16];

endmodule
