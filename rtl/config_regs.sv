module config_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_write,
  input  logic [3:0]  reg_number,
  input  logic [7:0]  reg_write_data,
  output logic [7:0]  reg_read_data,
  input  logic        pending,
  input  logic        framing_error,
  input  logic        camera_mismatch,
  output logic        commit,
  output logic [63:0] committed_set,
  output logic [1:0]  clear_start
);

  localparam logic [15:0] THRESHOLD_RESET = 16'd256;
  localparam logic [7:0]  DISTANCE_RESET = 8'd8;
  localparam logic [10:0] BUDGET_RESET = 11'd256;
  localparam logic [10:0] WIDTH_RESET = 11'd1280;
  localparam logic [9:0]  HEIGHT_RESET = 10'd800;
  localparam logic [7:0]  MARGIN_RESET = 8'd0;

  logic [15:0] threshold;
  logic [7:0]  distance;
  logic [10:0] budget;
  logic [10:0] width;
  logic [9:0]  height;
  logic [7:0]  margin;
  logic        refused_size;
  logic        size_legal;
  logic        commit_write;
  logic        status_write;

  assign commit_write = reg_write && reg_number == 4'd9;
  assign status_write = reg_write && reg_number == 4'd10;

  // size check
  assign size_legal = width >= 11'd32 && width <= 11'd1280 && height >= 10'd16 && height <= 10'd800;

  assign commit = commit_write && size_legal;
  assign clear_start = status_write ? reg_write_data[1:0] : 2'b00;

  // byte registers
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= THRESHOLD_RESET;
      distance <= DISTANCE_RESET;
      budget <= BUDGET_RESET;
      width <= WIDTH_RESET;
      height <= HEIGHT_RESET;
      margin <= MARGIN_RESET;
    end else if (reg_write) begin
      case (reg_number)
        4'd0: threshold[7:0] <= reg_write_data;
        4'd1: threshold[15:8] <= reg_write_data;
        4'd2: distance <= reg_write_data;
        4'd3: budget[7:0] <= reg_write_data;
        4'd4: budget[10:8] <= reg_write_data[2:0];
        4'd5: width[7:0] <= reg_write_data;
        4'd6: width[10:8] <= reg_write_data[2:0];
        4'd7: height[7:0] <= reg_write_data;
        4'd8: height[9:8] <= reg_write_data[1:0];
        4'd11: margin <= reg_write_data;
        default: ;
      endcase
    end
  end

  // committed set
  always_ff @(posedge clk) begin
    if (reset) begin
      committed_set <= {MARGIN_RESET, THRESHOLD_RESET, DISTANCE_RESET, BUDGET_RESET, WIDTH_RESET, HEIGHT_RESET};
    end else if (commit) begin
      committed_set <= {margin, threshold, distance, budget, width, height};
    end
  end

  // refused size flag
  always_ff @(posedge clk) begin
    if (reset) begin
      refused_size <= 1'b0;
    end else if (commit_write && !size_legal) begin
      refused_size <= 1'b1;
    end else if (status_write && reg_write_data[2]) begin
      refused_size <= 1'b0;
    end
  end

  // read back
  always_comb begin
    case (reg_number)
      4'd0: reg_read_data = threshold[7:0];
      4'd1: reg_read_data = threshold[15:8];
      4'd2: reg_read_data = distance;
      4'd3: reg_read_data = budget[7:0];
      4'd4: reg_read_data = {5'd0, budget[10:8]};
      4'd5: reg_read_data = width[7:0];
      4'd6: reg_read_data = {5'd0, width[10:8]};
      4'd7: reg_read_data = height[7:0];
      4'd8: reg_read_data = {6'd0, height[9:8]};
      4'd9: reg_read_data = {7'd0, pending};
      4'd10: reg_read_data = {5'd0, refused_size, camera_mismatch, framing_error};
      4'd11: reg_read_data = margin;
      default: reg_read_data = 8'd0;
    endcase
  end

endmodule
