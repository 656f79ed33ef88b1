// Reference table: sixteen spectra of 1024 codes in four banks interleaved by bin.
module ref_table (
  input  logic        clk,
  input  logic        rst,

  // CORRELATOR READ
  input  logic        bin_valid,
  input  logic [9:0]  bin_q,
  output logic [63:0] ref_k,
  output logic [63:0] ref_km1,

  // REGISTER ACCESS
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [10:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  // CLEAR
  input  logic        clear_start,
  output logic        clear_busy
);

  localparam logic [63:0] CLEAR_WORD = 64'h8888_8888_8888_8888;

  // CORRELATOR REQUEST
  // Odd bin k = bitrev10(q) and bin k-1 share word k >> 2, in banks {k[1], 1} and {k[1], 0}.
  logic       corr_read;
  logic       corr_upper;
  logic [7:0] corr_word;

  assign corr_read  = bin_valid & bin_q[9];
  assign corr_upper = bin_q[8];

  for (genvar i = 0; i < 8; i++) begin : g_word
    assign corr_word[i] = bin_q[7-i];
  end

  // CLEAR SEQUENCE
  logic [7:0] clear_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_word <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_word <= '0;
    end else if (clear_busy) begin
      clear_busy <= clear_word != 8'hFF;
      clear_word <= clear_word + 8'd1;
    end
  end

  // REGISTER ACCESS ARBITRATION
  logic       acc_pending;
  logic [1:0] acc_bank;
  logic [7:0] acc_word;
  logic       acc_staging;                // lower half, staging register only
  logic       acc_blocked;
  logic       acc_issue;

  assign acc_bank    = acc_addr[2:1];
  assign acc_word    = acc_addr[10:3];
  assign acc_staging = acc_write & ~acc_addr[0];
  assign acc_blocked = clear_busy | (~acc_staging & corr_read & (acc_bank[1] == corr_upper));
  assign acc_issue   = acc_pending & ~acc_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_pending <= 1'b0;
    end else begin
      acc_pending <= acc_req | (acc_pending & ~acc_issue);
    end
  end

  // Staging has no reset, so an upper-half write repeated after a core reset commits the same word.
  logic [31:0] staging;

  always_ff @(posedge clk) begin
    if (acc_issue & acc_staging) begin
      staging <= acc_wdata;
    end
  end

  // BANKS
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [4];

  assign bank_wdata = clear_busy ? CLEAR_WORD : {acc_wdata, staging};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic [1:0] BANK = 2'(b);

    logic       corr_hit;
    logic       acc_hit;
    logic       req;
    logic       write;
    logic [7:0] addr;

    assign corr_hit = corr_read & (corr_upper == BANK[1]);
    assign acc_hit  = acc_issue & ~acc_staging & (acc_bank == BANK);
    assign req      = clear_busy | corr_hit | acc_hit;
    assign write    = clear_busy | (acc_hit & acc_write);
    assign addr     = clear_busy ? clear_word : (corr_hit ? corr_word : acc_word);

    sram_sp_256x64 u_bank (
      .clk   (clk),
      .req   (req),
      .write (write),
      .addr  (addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // CORRELATOR READ PIPELINE
  // A clear takes every bank, so reads that meet it return the cleared word.
  logic [2:0] corr_valid_pipe;
  logic [2:0] corr_upper_pipe;
  logic [2:0] corr_clear_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid_pipe <= '0;
    end else begin
      corr_valid_pipe <= {corr_valid_pipe[1:0], corr_read};
    end
  end

  always_ff @(posedge clk) begin
    corr_upper_pipe <= {corr_upper_pipe[1:0], corr_upper};
    corr_clear_pipe <= {corr_clear_pipe[1:0], clear_busy};
  end

  always_ff @(posedge clk) begin
    if (corr_valid_pipe[2]) begin
      if (corr_clear_pipe[2]) begin
        ref_k   <= CLEAR_WORD;
        ref_km1 <= CLEAR_WORD;
      end else if (corr_upper_pipe[2]) begin
        ref_k   <= bank_rdata[3];
        ref_km1 <= bank_rdata[2];
      end else begin
        ref_k   <= bank_rdata[1];
        ref_km1 <= bank_rdata[0];
      end
    end
  end

  // ACCESS READ PIPELINE
  logic [2:0] acc_valid_pipe;
  logic [2:0] acc_read_pipe;
  logic [2:0] acc_half_pipe;
  logic [1:0] acc_bank_pipe [3];
  logic [63:0] acc_word_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid_pipe <= '0;
    end else begin
      acc_valid_pipe <= {acc_valid_pipe[1:0], acc_issue};
    end
  end

  always_ff @(posedge clk) begin
    acc_read_pipe    <= {acc_read_pipe[1:0], ~acc_write};
    acc_half_pipe    <= {acc_half_pipe[1:0], acc_addr[0]};
    acc_bank_pipe[0] <= acc_bank;
    acc_bank_pipe[1] <= acc_bank_pipe[0];
    acc_bank_pipe[2] <= acc_bank_pipe[1];
  end

  assign acc_word_read = bank_rdata[acc_bank_pipe[2]];

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_valid_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid_pipe[2]) begin
      if (!acc_read_pipe[2]) begin
        acc_rdata <= '0;
      end else if (acc_half_pipe[2]) begin
        acc_rdata <= acc_word_read[63:32];
      end else begin
        acc_rdata <= acc_word_read[31:0];
      end
    end
  end

endmodule
