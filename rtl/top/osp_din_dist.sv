// Page data beats from the din_ pins to the partitions: one register stage at the pins,
// one in the middle of the north strip, then a shared bus with a valid per partition.
module osp_din_dist (
  input  logic         clk,
  input  logic         reset,

  // pins
  input  logic         din_valid,
  output logic         din_ready,
  input  logic [127:0] din_data,
  input  logic [1:0]   din_chan,
  input  logic         din_last,

  // broadcast to the partitions
  output logic [3:0]   beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last
);

  logic         ready;
  logic         pin_valid;
  logic [127:0] pin_data;
  logic [1:0]   pin_channel;
  logic         pin_last;
  logic [3:0]   strip_valid;
  logic [127:0] strip_data;
  logic         strip_last;

  // Every beat is taken, because the partitions reserve staging before each
  // chunk request. Ready only marks the end of reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign din_ready = ready;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= din_valid && ready;
    end
  end

  // The beat registers load in every cycle and pin_valid qualifies them. An
  // enable from din_valid would fan out to 131 flops behind the 625 ps input
  // budget, which left the port path the slowest of the top.
  always_ff @(posedge clk) begin
    pin_data <= din_data;
    pin_channel <= din_chan;
    pin_last <= din_last;
  end

  // strip registers
  always_ff @(posedge clk) begin
    if (reset) begin
      strip_valid <= '0;
    end else begin
      strip_valid <= {4{pin_valid}} & (4'b0001 << pin_channel);
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      strip_data <= pin_data;
      strip_last <= pin_last;
    end
  end

  assign beat_valid = strip_valid;
  assign beat_data = strip_data;
  assign beat_last = strip_last;

endmodule
