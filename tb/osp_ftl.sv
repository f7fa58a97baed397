// FTL model: offers the queued page descriptors on desc_
module osp_ftl
  import osp_pkg::*;
  import osp_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  logic   valid_q = 0;
  logic   [63:0] data_q = 0;
  bit     in_reset = 1;
  bit     first = 0;
  longint offer_cyc = 0;
  int     gap = 0;

  assign desc_valid = valid_q & rst_n;
  assign desc_data = data_q;

  always @(posedge clk) begin
    if (env_reset(rst_n)) begin
      // drop what was queued before the reset, keep what the test queues during it
      if (!in_reset) ftl_q.delete();
      in_reset = 1;
      valid_q <= 0;
      gap = 0;
    end else begin
      bit taken;
      taken = valid_q && desc_ready === 1'b1;
      if (in_reset) first = 1;
      in_reset = 0;
      if (valid_q && desc_ready !== 1'b1 && desc_ready !== 1'b0) fail($sformatf("desc_ready is %b", desc_ready));
      if (taken) begin
        ref_model.on_desc(data_q);
        if (first) begin
          if (cyc - offer_cyc > FIRST_ACCEPT_CYCLES)
            fail($sformatf("first descriptor after reset waited %0d cycles for desc_ready", cyc - offer_cyc));
        end
        first = 0;
      end
      if (!valid_q || taken) begin
        if (gap > 0) begin
          gap--;
          valid_q <= 0;
        end else if (ftl_q.size() > 0 && (!knob.bound_kept || ref_model.may_send(ftl_q[0]))) begin
          valid_q <= 1;
          data_q <= ftl_q.pop_front();
          offer_cyc = cyc;
          if (first) first_offers++;
          gap = range(0, knob.desc_gap_max);
        end else begin
          valid_q <= 0;
          first = 0;
        end
      end
    end
    ftl_busy = valid_q;
  end

endmodule
