// Buffer manager model: chunk requests, page data beats and releases
module osp_bufmgr
  import osp_pkg::*;
  import osp_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         din_valid,
  input  logic         din_ready,
  output logic [127:0] din_data,
  output logic [1:0]   din_chan,
  output logic         din_last,
  input  logic         din_req_valid,
  output logic         din_req_ready,
  input  logic [31:0]  din_req,
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [31:0]  rel_data
);

  typedef struct {
    int     handle;
    int     chunk;
    longint ready_cyc;
  } chunk_t;

  // requests per channel, and the channel order for in-order answers
  chunk_t      pend [4][$];
  int          order [$];
  int          beat_no [4];
  int          next_chunk [4];
  int          page [4];
  bit          requested [int];

  // handshakes
  logic        din_valid_q = 0;
  logic [127:0] din_data_q = 0;
  logic [1:0]  din_chan_q = 0;
  logic        din_last_q = 0;
  logic        req_ready_q = 0;
  logic        rel_ready_q = 0;
  bit          req_pending = 0;
  logic [31:0] req_prev = 0;
  bit          rel_pending = 0;
  logic [31:0] rel_prev = 0;
  longint      rel_offer = 0;
  int          rel_stall = 0;

  assign din_valid = din_valid_q & rst_n;
  assign din_data = din_data_q;
  assign din_chan = din_chan_q;
  assign din_last = din_last_q;
  assign din_req_ready = req_ready_q & rst_n;
  assign rel_ready = rel_ready_q & rst_n;

  function automatic void clear();
    for (int c = 0; c < 4; c++) begin
      pend[c].delete();
      beat_no[c] = 0;
      next_chunk[c] = 0;
      page[c] = -1;
    end
    order.delete();
    req_pending = 0;
    rel_pending = 0;
    rel_stall = 0;
  endfunction

  initial clear();

  function automatic void take_request(req_t r);
    chunk_t c;
    int     ch = r.channel;
    last_progress = cyc;
    if (r.reserved != 0) fail($sformatf("data request %h has reserved bits set", r));
    if (ref_model.abandoned.exists(r.handle))
      fail($sformatf("channel %0d requested handle %0d, which the reset at cycle %0d abandoned", ch, r.handle, ref_model.abandoned[r.handle]));
    else if (!ref_model.held.exists(r.handle)) fail($sformatf("channel %0d requested handle %0d, which was never taken", ch, r.handle));
    else if (ref_model.held[r.handle].reject || ref_model.held[r.handle].d.channel != ch)
      fail($sformatf("channel %0d requested handle %0d, which it does not hold", ch, r.handle));
    if (r.chunk != next_chunk[ch])
      fail($sformatf("channel %0d requested chunk %0d of handle %0d, expected chunk %0d", ch, r.chunk, r.handle, next_chunk[ch]));
    if (r.chunk == 0) begin
      if (requested.exists(r.handle)) fail($sformatf("channel %0d requested handle %0d a second time", ch, r.handle));
      requested[r.handle] = 1;
      page[ch] = r.handle;
      ref_model.req_pages[ch].push_back(r.handle);
      ref_model.match_pages(ch);
    end else if (r.handle != page[ch]) begin
      fail($sformatf("channel %0d requested chunk %0d of handle %0d inside the page of handle %0d", ch, r.chunk, r.handle, page[ch]));
    end
    next_chunk[ch] = (r.chunk + 1) % CHUNKS_PER_PAGE;
    c.handle = r.handle;
    c.chunk = r.chunk;
    c.ready_cyc = cyc + range(knob.bm_latency_min, knob.bm_latency_max);
    pend[ch].push_back(c);
    order.push_back(ch);
  endfunction

  function automatic int pick_channel();
    int ready [$];
    if (!knob.bm_interleave) begin
      if (order.size() > 0 && pend[order[0]][0].ready_cyc <= cyc) return order[0];
      return -1;
    end
    for (int c = 0; c < 4; c++) if (pend[c].size() > 0 && pend[c][0].ready_cyc <= cyc) ready.push_back(c);
    if (ready.size() == 0) return -1;
    return ready[range(0, ready.size() - 1)];
  endfunction

  function automatic void drive_beat(int ch);
    chunk_t c = pend[ch][0];
    int     w = c.chunk * 256 + beat_no[ch] * 4;
    din_valid_q <= 1;
    din_data_q <= {page_word(c.handle, w + 3), page_word(c.handle, w + 2), page_word(c.handle, w + 1), page_word(c.handle, w)};
    din_chan_q <= ch;
    din_last_q <= beat_no[ch] == CHUNK_BEATS - 1;
  endfunction

  always @(posedge clk) begin
    if (env_reset(rst_n)) begin
      clear();
      din_valid_q <= 0;
      req_ready_q <= 0;
      rel_ready_q <= 0;
    end else begin
      bit sent;
      sent = 0;

      // requests
      if (din_req_valid === 1'b1) begin
        if (!req_pending) begin
          req_pending = 1;
          req_prev = din_req;
        end else if (din_req !== req_prev) fail($sformatf("data request changed from %h to %h before it was taken", req_prev, din_req));
        if (req_ready_q) begin
          if ($isunknown(din_req)) fail($sformatf("data request %h has unknown bits", din_req));
          else take_request(din_req);
          req_pending = 0;
        end
      end else begin
        if (din_req_valid !== 1'b0) fail($sformatf("din_req_valid is %b", din_req_valid));
        if (req_pending) fail($sformatf("data request %h withdrawn before it was taken", req_prev));
        req_pending = 0;
      end
      req_ready_q <= chance(knob.req_ready_pct);

      // beats
      if (din_valid_q && din_ready === 1'b1) begin
        int ch;
        ch = din_chan_q;
        last_progress = cyc;
        sent = 1;
        ref_model.beat_cyc[ch].push_back(cyc);
        beat_no[ch]++;
        if (beat_no[ch] == CHUNK_BEATS) begin
          beat_no[ch] = 0;
          void'(pend[ch].pop_front());
          foreach (order[i]) begin
            if (order[i] == ch) begin
              order.delete(i);
              break;
            end
          end
        end
      end
      if (!din_valid_q || sent) begin
        int ch;
        ch = pick_channel();
        if (ch >= 0 && !chance(knob.din_gap_pct)) drive_beat(ch);
        else din_valid_q <= 0;
      end

      // releases
      if (rel_valid === 1'b1) begin
        if (!rel_pending) begin
          rel_pending = 1;
          rel_prev = rel_data;
          rel_offer = cyc;
        end else if (rel_data !== rel_prev) fail($sformatf("release changed from %h to %h before it was taken", rel_prev, rel_data));
        if (rel_ready_q) begin
          if ($isunknown(rel_data)) fail($sformatf("release %h has unknown bits", rel_data));
          else ref_model.on_release(rel_data, rel_offer);
          rel_pending = 0;
          if (knob.rel_limit && knob.rel_takes > 0) knob.rel_takes--;
        end
      end else begin
        if (rel_valid !== 1'b0) fail($sformatf("rel_valid is %b", rel_valid));
        if (rel_pending) fail($sformatf("release %h withdrawn before it was taken", rel_prev));
        rel_pending = 0;
      end
      // now and then rel_ready stays low for a long stretch, so that entries
      // wait for their release while programs go on; with rel_limit set, it
      // stays low once rel_takes more words are taken
      if (rel_stall > 0) rel_stall--;
      else if (knob.rel_stalls && chance(1) && chance(10)) rel_stall = range(500, 4000);
      rel_ready_q <= rel_stall == 0 && chance(knob.rel_ready_pct) && !(knob.rel_limit && knob.rel_takes == 0);
    end

    bm_idle = order.size() == 0 && !din_valid_q;
  end

endmodule
