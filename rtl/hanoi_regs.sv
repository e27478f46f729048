module hanoi_regs (
  input logic clk,
  input logic rst_n,
  input logic req_valid,
  input logic req_write,
  input logic [6:0] req_addr,
  input logic [15:0] req_data,
  output logic [15:0] read_data,
  output logic capture_reset,
  output logic datapath_reset,
  output logic datapath_reset_next,
  output logic bist_start,
  output logic [7:0] thresh,
  input logic bist_busy,
  input logic bist_done,
  input logic bist_pass,
  input logic [12:0] bist_fail,
  input logic frame_error,
  input logic dropped,
  input logic saturated,
  input logic [15:0] proc_cycles,
  input logic [11:0] block_count,
  input logic [15:0] detect_flags
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_THRESH = 7'h03;
  localparam logic [6:0] ADDR_PROC_CYCLES = 7'h04;
  localparam logic [6:0] ADDR_DROPPED = 7'h05;
  localparam logic [6:0] ADDR_BLOCKS = 7'h06;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h07;
  localparam logic [6:0] ADDR_DETECT = 7'h08;
  localparam logic [6:0] ADDR_SCRATCH = 7'h09;

  logic write_ctrl;
  logic write_status;
  logic bist_refused;
  logic frame_error_seen;
  logic saturated_seen;
  logic [15:0] dropped_count;
  logic [15:0] scratch;
  logic [3:0] revision;

  hanoi_revision u_revision (
    .revision(revision)
  );

  assign write_ctrl = req_valid && req_write && (req_addr == ADDR_CTRL);
  assign write_status = req_valid && req_write && (req_addr == ADDR_STATUS);
  assign datapath_reset_next = write_ctrl ? req_data[1] : datapath_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_reset <= 1'b0;
      datapath_reset <= 1'b0;
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
      thresh <= 8'h10;
      scratch <= 16'h0000;
    end else begin
      bist_start <= 1'b0;
      if (write_ctrl) begin
        capture_reset <= req_data[0];
      end
      datapath_reset <= datapath_reset_next;
      if (write_ctrl && req_data[2] && !bist_busy) begin
        if (req_data[1:0] == 2'b11) begin
          bist_start <= 1'b1;
        end else begin
          bist_refused <= 1'b1;
        end
      end else if (write_status && req_data[3]) begin
        bist_refused <= 1'b0;
      end
      if (req_valid && req_write && (req_addr == ADDR_THRESH)) begin
        thresh <= req_data[7:0];
      end
      if (req_valid && req_write && (req_addr == ADDR_SCRATCH)) begin
        scratch <= req_data;
      end
    end
  end

  // sticky flags, a new event wins over a clearing write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_seen <= 1'b0;
      saturated_seen <= 1'b0;
    end else begin
      if (frame_error) begin
        frame_error_seen <= 1'b1;
      end else if (write_status && req_data[4]) begin
        frame_error_seen <= 1'b0;
      end
      if (saturated) begin
        saturated_seen <= 1'b1;
      end else if (write_status && req_data[5]) begin
        saturated_seen <= 1'b0;
      end
    end
  end

  // a clearing write wins over a word dropped in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 16'd0;
    end else if (req_valid && req_write && (req_addr == ADDR_DROPPED)) begin
      dropped_count <= 16'd0;
    end else if (dropped && (dropped_count != 16'hFFFF)) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_comb begin
    case (req_addr)
      ADDR_ID: read_data = {12'hC0D, revision};
      ADDR_CTRL: read_data = {14'd0, datapath_reset, capture_reset};
      ADDR_STATUS: read_data = {10'd0, saturated_seen, frame_error_seen, bist_refused, bist_pass, bist_done, bist_busy};
      ADDR_THRESH: read_data = {8'd0, thresh};
      ADDR_PROC_CYCLES: read_data = proc_cycles;
      ADDR_DROPPED: read_data = dropped_count;
      ADDR_BLOCKS: read_data = {4'd0, block_count};
      ADDR_BIST_FAIL: read_data = {3'd0, bist_fail};
      ADDR_DETECT: read_data = detect_flags;
      ADDR_SCRATCH: read_data = scratch;
      default: read_data = 16'd0;
    endcase
  end

endmodule
