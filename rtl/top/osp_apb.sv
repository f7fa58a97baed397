// APB3 slave and its registers on pclk. CHn_CFG writes are sent to the clk side by one
// four-phase request, whose data is loaded a cycle before the request rises and held until
// the acknowledge has dropped again. A presetn sends the reset value of every channel, and a
// reload request from the clk side sends every channel's value again. The status and counters
// come back by a continuous snapshot handshake, and read as zero until the first snapshot after
// a reset. The two handshakes take turns, so that a snapshot that clears a channel's load pending
// flag was started after the acknowledge of every load request that had set it.
module osp_apb
  import osp_pkg::*;
(
  input  logic             pclk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // configuration to the clk side
  output logic             cfg_request,
  output logic [3:0][1:0]  cfg_request_data,
  output logic [3:0]       cfg_request_mask,
  input  logic             cfg_acknowledge,
  input  logic             cfg_reload,

  // status snapshot from the clk side
  output logic             snapshot_request,
  input  logic             snapshot_acknowledge,
  input  logic [3:0][26:0] snapshot_status,
  input  logic [3:0]       snapshot_load_pending,
  input  logic [3:0][31:0] snapshot_rejects,
  input  logic [3:0][31:0] snapshot_fails,
  input  logic [3:0][31:0] snapshot_programs
);

  logic             ready;
  logic [31:0]      read_data;
  logic             read_error;
  logic [7:0]       region;
  logic [1:0]       channel;
  logic             mapped;
  logic             write;

  localparam logic [3:0] REVISION = 4'h1;

  logic [3:0][1:0]  config_value;
  logic [3:0]       config_pending;
  logic [3:0]       config_pending_next;
  logic [3:0]       load_pending;
  logic             config_busy;
  logic [3:0]       config_written;
  logic             cfg_acknowledge_sync;
  logic             cfg_loaded;
  logic             cfg_request_q;
  logic             cfg_start;
  logic             cfg_reload_sync;
  logic             cfg_reload_take;

  logic             snapshot_acknowledge_sync;
  logic             snapshot_request_q;
  logic             snapshot_idle;
  logic             copy;
  logic             copy_valid;
  logic             copy_clk;
  logic [3:0][26:0] status_copy;
  logic [3:0][31:0] rejects_copy;
  logic [3:0][31:0] fails_copy;
  logic [3:0][31:0] programs_copy;
  logic             unused_bits;

  // address decode, one region of four channel registers per offset
  assign region = apb_paddr[11:4];
  assign channel = apb_paddr[3:2];
  assign mapped = (apb_paddr[11:2] == REG_ID[11:2])
               || (region >= REG_CH_CFG[11:4] && region <= REG_CH_PROGRAMS[11:4]);
  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:2]};

  always_comb begin
    read_data = '0;
    if (apb_paddr[11:2] == REG_ID[11:2]) begin
      read_data = ID_VALUE;
    end else if (region == REG_CH_CFG[11:4]) begin
      read_data = {30'd0, config_value[channel]};
    end else if (region == REG_CH_STATUS[11:4]) begin
      read_data = {REVISION, load_pending[channel], copy_valid ? status_copy[channel] : 27'd0};
    end else if (copy_valid) begin
      case (region)
        REG_CH_REJECTS[11:4]:  read_data = rejects_copy[channel];
        REG_CH_FAILS[11:4]:    read_data = fails_copy[channel];
        REG_CH_PROGRAMS[11:4]: read_data = programs_copy[channel];
        default:               read_data = '0;
      endcase
    end
  end

  assign read_error = !mapped;

  // Read data is registered in every selected cycle. An access that waited
  // through a reset then still returns its data when pready rises.
  always_ff @(posedge pclk) begin
    if (reset) begin
      ready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= 1'b1;
      apb_prdata <= apb_psel ? read_data : 32'd0;
      apb_pslverr <= apb_psel && read_error;
    end
  end

  assign apb_pready = ready;
  assign write = apb_psel && apb_penable && apb_pwrite && ready;

  // channel configuration registers
  for (genvar n = 0; n < 4; n++) begin : g_config
    assign config_written[n] = write && region == REG_CH_CFG[11:4] && channel == 2'(n);

    always_ff @(posedge pclk) begin
      if (reset) begin
        config_value[n] <= 2'b11;
      end else if (config_written[n]) begin
        config_value[n] <= apb_pwdata[1:0];
      end
    end
  end

  // configuration request
  osp_sync2 u_cfg_acknowledge_sync (
    .clk      (pclk),
    .reset    (reset),
    .async_in (cfg_acknowledge),
    .sync_out (cfg_acknowledge_sync)
  );

  osp_sync2 u_cfg_reload_sync (
    .clk      (pclk),
    .reset    (reset),
    .async_in (cfg_reload),
    .sync_out (cfg_reload_sync)
  );

  // A request starts only between snapshots, and no snapshot starts while a
  // request waits or is in flight.
  assign snapshot_idle = !snapshot_request_q && !snapshot_acknowledge_sync;
  assign cfg_start = !cfg_request_q && !cfg_loaded && !cfg_acknowledge_sync
                  && config_pending != 4'd0 && snapshot_idle;
  assign config_busy = config_pending != 4'd0 || cfg_loaded || cfg_request_q;

  // A reload marks every channel only between requests, and not when all are
  // marked already. Its request is still seen high while the request that
  // answers it starts, which must not mark the channels once more.
  assign cfg_reload_take = cfg_reload_sync && !cfg_request_q && !cfg_loaded
                        && !cfg_acknowledge_sync && config_pending != 4'hf;

  assign config_pending_next = (cfg_start ? 4'd0 : config_pending) | config_written
                             | {4{cfg_reload_take}};

  always_ff @(posedge pclk) begin
    if (reset) begin
      config_pending <= 4'hf;
      cfg_loaded <= 1'b0;
      cfg_request_q <= 1'b0;
    end else begin
      config_pending <= config_pending_next;
      cfg_loaded <= cfg_start;
      if (cfg_loaded) begin
        cfg_request_q <= 1'b1;
      end else if (cfg_acknowledge_sync) begin
        cfg_request_q <= 1'b0;
      end
    end
  end

  // The request data has no reset. A presetn in mid-request must not change
  // what the clk side may still capture.
  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      cfg_request_data <= config_value;
      cfg_request_mask <= config_pending;
    end
  end

  assign cfg_request = cfg_request_q;

  // status snapshot
  osp_sync2 u_snapshot_acknowledge_sync (
    .clk      (pclk),
    .reset    (reset),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_sync)
  );

  assign copy = snapshot_request_q && snapshot_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (reset) begin
      snapshot_request_q <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      if (copy) begin
        snapshot_request_q <= 1'b0;
        copy_valid <= 1'b1;
      end else if (!snapshot_acknowledge_sync && (snapshot_request_q || !config_busy)) begin
        snapshot_request_q <= 1'b1;
      end
    end
  end

  assign snapshot_request = snapshot_request_q;

  osp_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    status_copy <= snapshot_status;
    rejects_copy <= snapshot_rejects;
    fails_copy <= snapshot_fails;
    programs_copy <= snapshot_programs;
  end

  // Load pending flags. A flag is set while its channel's load waits for a
  // request and while the clk side asks for a reload, and only a snapshot
  // copy clears it. Copies that could predate the request's acknowledge never
  // come, since the handshakes take turns.
  for (genvar n = 0; n < 4; n++) begin : g_load_pending
    always_ff @(posedge pclk) begin
      if (reset || config_pending_next[n] || cfg_reload_sync) begin
        load_pending[n] <= 1'b1;
      end else if (copy) begin
        load_pending[n] <= snapshot_load_pending[n];
      end
    end
  end

endmodule
