module ring_node #(
  parameter logic [2:0] NODE = 3'd1
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_first,
  output logic       ring_out_valid,
  input  logic       ring_out_ready,
  output logic [7:0] ring_out_data,
  output logic       ring_out_first,
  output logic       reg_write,
  output logic [3:0] reg_number,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data
);

  logic [7:0] slot_data [2];
  logic [1:0] slot_first;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       accept;
  logic       head_valid;
  logic [7:0] head_data;
  logic       head_first;
  logic       out_free;
  logic       discard;
  logic       forward;
  logic       pop;
  logic       aligned;
  logic       have_command;
  logic [7:0] command;
  logic       addressed_data;

  // input buffer
  // two slots keep the ring at full rate behind the registered ready
  assign accept = ring_in_valid && ring_in_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_data[write_slot] <= ring_in_data;
      slot_first[write_slot] <= ring_in_first;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data = slot_data[read_slot];
  assign head_first = slot_first[read_slot];

  // byte handling
  assign out_free = !ring_out_valid || ring_out_ready;
  assign discard = head_valid && !aligned && !head_first;
  assign forward = head_valid && (aligned || head_first) && out_free;
  assign pop = discard || forward;

  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ pop;
      ring_in_ready <= count_next != 2'd2;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      have_command <= 1'b0;
    end else if (forward) begin
      aligned <= 1'b1;
      have_command <= head_first;
    end
  end

  always_ff @(posedge clk) begin
    if (forward && head_first) begin
      command <= head_data;
    end
  end

  // register access
  assign addressed_data = have_command && !head_first && command[6:4] == NODE;
  assign reg_write = forward && addressed_data && command[7];
  assign reg_number = command[3:0];
  assign reg_write_data = head_data;

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= head_first;
    end else if (ring_out_ready) begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      ring_out_data <= addressed_data && !command[7] ? reg_read_data : head_data;
    end
  end

endmodule
