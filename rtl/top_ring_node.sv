// Top register ring node

module top_ring_node (
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        clk_core,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic [63:0] overflow_count,
  output logic [3:0]  overflow_clear,
  input  logic [7:0]  gate_status,
  output logic        low_power,
  output logic        rx_enable
);

  localparam logic [2:0] REGISTER_CONTROL = 3'd0;
  localparam logic [2:0] REGISTER_OVERFLOW0 = 3'd1;
  localparam logic [2:0] REGISTER_STATUS = 3'd5;

  logic [7:0]  byte_data;
  logic        byte_frame;
  logic        command_write;
  logic        command_done;
  logic [2:0]  command_hop;
  logic        command_serve;

  logic [1:0]  frame_byte;
  logic        serve_read;
  logic        serve_write;
  logic [2:0]  serve_register;
  logic [15:0] read_value;
  logic [7:0]  write_high;
  logic [1:0]  frame_byte_fall;
  logic        serve_read_fall;
  logic        serve_write_fall;
  logic [2:0]  serve_register_fall;
  logic [15:0] read_value_fall;
  logic [7:0]  write_high_fall;
  logic        write_now;
  logic [15:0] write_value;

  logic        control_low_power;
  logic        control_enable;
  logic        control_low_power_fall;
  logic        control_enable_fall;
  logic [15:0] register_value;
  logic [7:0]  status_sync;

  // Every rising-edge register below reads falling-edge registers only, because clk_ring carries
  // 300 ps of hold uncertainty. The byte from lane 3 is taken on the falling edge, half a period
  // after the lane launched it, and a register that rising-edge logic reads has a falling-edge copy,
  // so the node still passes a byte in one cycle.
  always_ff @(negedge clk_ring) begin
    byte_data <= ring_in_data;
    byte_frame <= ring_in_frame;
  end

  // Decode the command byte
  assign command_write = byte_data[7];
  assign command_done = byte_data[6];
  assign command_hop = byte_data[5:3];
  assign command_serve = byte_frame && !command_done && command_hop == 3'd0;

  // Write when the last data byte of a served write passes
  assign write_now = !byte_frame && frame_byte_fall == 2'd2 && serve_write_fall;
  assign write_value = {write_high_fall, byte_data};

  // Select the register to read
  always_comb begin
    register_value = '0;
    case (byte_data[2:0])
      REGISTER_CONTROL: begin
        register_value = {14'd0, control_enable_fall, control_low_power_fall};
      end
      3'd1: begin
        register_value = overflow_count[15:0];
      end
      3'd2: begin
        register_value = overflow_count[31:16];
      end
      3'd3: begin
        register_value = overflow_count[47:32];
      end
      3'd4: begin
        register_value = overflow_count[63:48];
      end
      REGISTER_STATUS: begin
        register_value = {8'd0, status_sync};
      end
      default: begin
        register_value = '0;
      end
    endcase
  end

  // Pass or serve each byte, one cycle a node
  // A frame bit in the middle of a frame starts a new command and the old one is dropped unwritten.
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
      frame_byte <= '0;
      serve_read <= 1'b0;
      serve_write <= 1'b0;
      serve_register <= '0;
      read_value <= '0;
      write_high <= '0;
    end else begin
      ring_out_frame <= byte_frame;
      ring_out_data <= byte_data;
      frame_byte <= frame_byte_fall;
      serve_read <= serve_read_fall;
      serve_write <= serve_write_fall;
      serve_register <= serve_register_fall;
      read_value <= read_value_fall;
      write_high <= write_high_fall;
      if (byte_frame) begin
        frame_byte <= 2'd1;
        serve_read <= command_serve && !command_write;
        serve_write <= command_serve && command_write;
        serve_register <= byte_data[2:0];
        read_value <= register_value;
        if (command_serve) begin
          ring_out_data <= {command_write, 1'b1, byte_data[5:0]};
        end else if (!command_done) begin
          ring_out_data <= {command_write, 1'b0, command_hop - 3'd1, byte_data[2:0]};
        end
      end else if (frame_byte_fall == 2'd1) begin
        frame_byte <= 2'd2;
        write_high <= byte_data;
        if (serve_read_fall) begin
          ring_out_data <= read_value_fall[15:8];
        end
      end else if (frame_byte_fall == 2'd2) begin
        frame_byte <= 2'd0;
        serve_read <= 1'b0;
        serve_write <= 1'b0;
        if (serve_read_fall) begin
          ring_out_data <= read_value_fall[7:0];
        end
      end
    end
  end

  // CONTROL register
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      control_low_power <= 1'b0;
      control_enable <= 1'b1;
    end else if (write_now && serve_register_fall == REGISTER_CONTROL) begin
      control_low_power <= write_value[0];
      control_enable <= write_value[1];
    end else begin
      control_low_power <= control_low_power_fall;
      control_enable <= control_enable_fall;
    end
  end

  always_ff @(negedge clk_ring) begin
    frame_byte_fall <= frame_byte;
    serve_read_fall <= serve_read;
    serve_write_fall <= serve_write;
    serve_register_fall <= serve_register;
    read_value_fall <= read_value;
    write_high_fall <= write_high;
    control_low_power_fall <= control_low_power;
    control_enable_fall <= control_enable;
  end

  // Carry CONTROL to the ungated core clock
  sync_2ff #(.WIDTH(2)) u_control_sync (
    .clk     (clk_core),
    .async_in({control_enable, control_low_power}),
    .sync_out({rx_enable, low_power})
  );

  // Carry the gate enables to the ring clock
  sync_2ff_fall #(.WIDTH(8)) u_status_sync (
    .clk     (clk_ring),
    .async_in(gate_status),
    .sync_out(status_sync)
  );

  // Clear a lane's overflow count on any write to it
  // The counters themselves sit in the lane buffers.
  for (genvar lane = 0; lane < 4; lane++) begin : overflow
    assign overflow_clear[lane] = write_now && serve_register_fall == REGISTER_OVERFLOW0 + 3'(lane);
  end

endmodule
