// Register block: control, status, shadowed parameters, counters and the reference table's port.
module reg_block #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,

  // ACCESS FROM THE BRIDGE
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic [11:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,

  // CONTROL
  output logic         enable,
  output logic         init_req,
  output logic         clear_start,
  input  logic         clear_busy,

  // PARAMETERS
  output logic [3:0]   avg_shift,
  output logic [3:0]   floor_down,
  output logic [3:0]   floor_up,
  output logic [7:0]   energy_ratio,
  output logic [31:0]  pre_thresh,
  output logic [255:0] ref_sel,

  // STATUS
  input  logic         fifo_overflow,

  // REFERENCE TABLE
  output logic         ta_req,
  output logic         ta_write,
  output logic [10:0]  ta_addr,
  output logic [31:0]  ta_wdata,
  input  logic         ta_done,
  input  logic [31:0]  ta_rdata,

  // COUNTER EVENTS
  input  logic         cnt_done,
  input  logic         cnt_lost,
  input  logic         cnt_bad,
  input  logic         cnt_dropped
);

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h001;
  localparam logic [11:0] ADDR_STATUS          = 12'h002;
  localparam logic [11:0] ADDR_AVG_CTRL        = 12'h003;
  localparam logic [11:0] ADDR_ENERGY_RATIO    = 12'h004;
  localparam logic [11:0] ADDR_PRE_THRESH      = 12'h005;
  localparam logic [7:0]  PAGE_REF_SEL         = 8'h01;     // 0x010 + j
  localparam logic [11:0] ADDR_FRAMES_DONE     = 12'h020;
  localparam logic [11:0] ADDR_FRAMES_LOST     = 12'h021;
  localparam logic [11:0] ADDR_FRAMES_BAD      = 12'h022;
  localparam logic [11:0] ADDR_REPORTS_DROPPED = 12'h023;

  localparam logic [31:0] ID_VALUE = 32'h4C4B_0000 | 32'(LANES);

  // DECODE
  logic local_req;
  logic local_write;

  assign local_req   = acc_req & ~acc_addr[11];
  assign local_write = local_req & acc_write;

  // CONTROL AND PARAMETERS
  logic [15:0] ref_sel_reg [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable       <= 1'b0;
      init_req     <= 1'b0;
      clear_start  <= 1'b0;
      avg_shift    <= 4'd2;
      floor_down   <= 4'd1;
      floor_up     <= 4'd6;
      energy_ratio <= 8'h20;
      pre_thresh   <= 32'h0001_0000;
    end else begin
      init_req    <= 1'b0;
      clear_start <= 1'b0;
      if (local_write) begin
        case (acc_addr)
          ADDR_CTRL: begin
            enable      <= acc_wdata[0];
            init_req    <= acc_wdata[0] & ~enable;
            clear_start <= acc_wdata[1];
          end
          ADDR_AVG_CTRL: begin
            avg_shift  <= acc_wdata[3:0];
            floor_down <= acc_wdata[11:8];
            floor_up   <= acc_wdata[19:16];
          end
          ADDR_ENERGY_RATIO: begin
            energy_ratio <= acc_wdata[7:0];
          end
          ADDR_PRE_THRESH: begin
            pre_thresh <= acc_wdata;
          end
          default: begin
          end
        endcase
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_ref_sel
    always_ff @(posedge clk) begin
      if (rst) begin
        ref_sel_reg[j] <= 16'h3210;
      end else if (local_write && acc_addr == {PAGE_REF_SEL, 4'(j)}) begin
        ref_sel_reg[j] <= acc_wdata[15:0];
      end
    end

    assign ref_sel[16*j +: 16] = ref_sel_reg[j];
  end

  // COUNTERS
  logic [31:0] frames_done;
  logic [31:0] frames_lost;
  logic [31:0] frames_bad;
  logic [31:0] reports_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_done     <= '0;
      frames_lost     <= '0;
      frames_bad      <= '0;
      reports_dropped <= '0;
    end else begin
      frames_done     <= frames_done + 32'(cnt_done);
      frames_lost     <= frames_lost + 32'(cnt_lost);
      frames_bad      <= frames_bad + 32'(cnt_bad);
      reports_dropped <= reports_dropped + 32'(cnt_dropped);
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (acc_addr[11:4] == PAGE_REF_SEL) begin
      read_value = {16'h0, ref_sel_reg[acc_addr[3:0]]};
    end else begin
      case (acc_addr)
        ADDR_ID:              read_value = ID_VALUE;
        ADDR_CTRL:            read_value = {30'h0, clear_busy | clear_start, enable};
        ADDR_STATUS:          read_value = {31'h0, fifo_overflow};
        ADDR_AVG_CTRL:        read_value = {12'h0, floor_up, 4'h0, floor_down, 4'h0, avg_shift};
        ADDR_ENERGY_RATIO:    read_value = {24'h0, energy_ratio};
        ADDR_PRE_THRESH:      read_value = pre_thresh;
        ADDR_FRAMES_DONE:     read_value = frames_done;
        ADDR_FRAMES_LOST:     read_value = frames_lost;
        ADDR_FRAMES_BAD:      read_value = frames_bad;
        ADDR_REPORTS_DROPPED: read_value = reports_dropped;
        default:              read_value = '0;
      endcase
    end
  end

  // ANSWER
  logic        local_done;
  logic [31:0] local_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_done <= 1'b0;
    end else begin
      local_done <= local_req;
    end
  end

  always_ff @(posedge clk) begin
    if (local_req) begin
      local_rdata <= acc_write ? '0 : read_value;
    end
  end

  // REFERENCE TABLE PORT
  assign ta_req   = acc_req & acc_addr[11];
  assign ta_write = acc_write;
  assign ta_addr  = acc_addr[10:0];
  assign ta_wdata = acc_wdata;

  assign acc_done  = local_done | ta_done;
  assign acc_rdata = ta_done ? ta_rdata : local_rdata;

endmodule
