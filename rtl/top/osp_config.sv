// Channel configuration on the clk side. A CHn_CFG write arrives from the APB registers by
// one request and acknowledge, and is captured while the pclk data is held. Each channel then
// offers its newest value on cfg_valid until the partition acknowledges the load, and keeps
// cfg_valid low for four cycles after an acknowledge before it offers a newer value. A load
// is pending from its capture until the partition's acknowledge.
module osp_config
  import osp_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // from the APB registers (pclk)
  input  logic            request,
  input  logic [3:0][1:0] request_data,
  input  logic [3:0]      request_mask,
  output logic            acknowledge,
  output logic            reload,

  // partitions
  output logic [3:0]      cfg_valid,
  output logic [3:0][1:0] cfg_data,
  input  logic [3:0]      cfg_ack,

  // loads captured and not yet taken, for the status snapshot
  output logic [3:0]      load_pending
);

  logic            request_sync;
  logic            acknowledge_q;
  logic            capture;
  logic            armed;
  logic            reload_q;
  logic [3:0]      newest_pending;
  logic [3:0][1:0] newest;
  logic [3:0]      offer_valid;
  logic [3:0][1:0] offer_data;
  logic [3:0][1:0] guard;

  // The synchronizer is left out of reset so that a request already raised when
  // rst_n ends is seen as such. That request is acknowledged without a capture,
  // because rst_n drops a write in flight.
  osp_sync2 u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  // capture on the synchronized request, acknowledge until it drops
  assign capture = request_sync && !acknowledge_q && armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
      armed <= armed || !request_sync;
    end
  end

  assign acknowledge = acknowledge_q;

  // reload request after rst_n
  always_ff @(posedge clk) begin
    if (reset) begin
      reload_q <= 1'b1;
    end else if (capture && request_mask == 4'hf) begin
      reload_q <= 1'b0;
    end
  end

  assign reload = reload_q;

  // per-channel offer to the partition
  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic start;
    logic load;

    assign load = capture && request_mask[n];
    assign start = newest_pending[n] && !offer_valid[n] && guard[n] == 2'd0;

    always_ff @(posedge clk) begin
      if (load) begin
        newest[n] <= request_data[n];
      end
    end

    // A partition may acknowledge once for every cycle in which it saw cfg_valid.
    // The guard keeps cfg_valid low until such late acknowledges have passed.
    always_ff @(posedge clk) begin
      if (reset) begin
        newest_pending[n] <= 1'b0;
        offer_valid[n] <= 1'b0;
        offer_data[n] <= 2'b11;
        guard[n] <= 2'd0;
      end else begin
        if (load) begin
          newest_pending[n] <= 1'b1;
        end else if (start) begin
          newest_pending[n] <= 1'b0;
        end

        if (start) begin
          offer_valid[n] <= 1'b1;
          offer_data[n] <= newest[n];
        end else if (offer_valid[n] && cfg_ack[n]) begin
          offer_valid[n] <= 1'b0;
          guard[n] <= 2'd3;
        end else if (guard[n] != 2'd0) begin
          guard[n] <= guard[n] - 2'd1;
        end
      end
    end
  end

  assign cfg_valid = offer_valid;
  assign load_pending = newest_pending | offer_valid;
  assign cfg_data = offer_data;

endmodule
