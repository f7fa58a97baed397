// Checks on the north-edge ports of every osp_chan, bound into each copy
module osp_chan_checks
  import osp_pkg::*;
  import osp_ref_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       dsc_valid,
  input logic       dsc_accept,
  input logic       dsc_defer,
  input logic       dsc_freed,
  input logic       ret_valid,
  input logic [2:0] ret_kind,
  input logic [4:0] ret_entry,
  input logic       ret_free_valid,
  input logic [4:0] ret_free_entry,
  input logic       ret_free_reject
);

  typedef enum int {FREE, WRITTEN, PROGRAMMED} entry_state_e;

  string        where = $sformatf("%m");
  entry_state_e state [ENTRIES];
  bit           later [ENTRIES];
  bit           verified [ENTRIES];
  int           low = 0;
  bit           armed = 0;
  bit           offered = 0;

  function automatic void clear();
    foreach (state[j]) begin
      state[j] = FREE;
      later[j] = 0;
      verified[j] = 0;
    end
    offered = 0;
  endfunction

  function automatic void check(bit ok, string msg);
    if (!ok) fail($sformatf("%s: %s", where, msg));
  endfunction

  function automatic void take_event(int kind, int j);
    case (kind)
      RET_WRITE_TLC, RET_WRITE_QLC: begin
        check(state[j] == FREE, $sformatf("write event for entry %0d, which is in use", j));
        state[j] = WRITTEN;
        later[j] = 0;
        verified[j] = 0;
      end
      RET_PROGRAMMED: begin
        check(state[j] == WRITTEN, $sformatf("programmed event for entry %0d, which is not programming", j));
        state[j] = PROGRAMMED;
      end
      RET_LATER: begin
        check(state[j] == PROGRAMMED && !later[j], $sformatf("later event for entry %0d in state %s", j, state[j].name()));
        later[j] = 1;
      end
      RET_VERIFIED: begin
        check(state[j] == PROGRAMMED && !verified[j], $sformatf("verified event for entry %0d in state %s", j, state[j].name()));
        verified[j] = 1;
      end
      RET_REJECT: ;
      default: check(0, $sformatf("retention event of kind %0d", kind));
    endcase
  endfunction

  always @(posedge clk) begin
    // The partition registers rst_n once more, so its outputs are quiet from
    // the second cycle of a reset; nothing is judged before the first one.
    if (rst_n !== 1'b1) begin
      low++;
      if (low >= 2) begin
        armed = 1;
        clear();
      end
    end else begin
      low = 0;
    end

    if (armed) begin
      if ($isunknown({dsc_accept, dsc_defer, dsc_freed, ret_valid}))
        check(0, $sformatf("unknown answer, freed or event valid: %b%b%b%b", dsc_accept, dsc_defer, dsc_freed, ret_valid));
      else if (low >= 3) begin
        check(!dsc_accept && !dsc_defer && !dsc_freed && !ret_valid,
              $sformatf("answer, freed pulse or event in reset: accept %b defer %b freed %b event %b",
                        dsc_accept, dsc_defer, dsc_freed, ret_valid));
      end else if (low == 0) begin
        // answers
        if (dsc_accept || dsc_defer) begin
          check(!(dsc_accept && dsc_defer), "accept and defer for one offer");
          check(offered, $sformatf("%s with no offer", dsc_accept ? "accept" : "defer"));
          offered = 0;
        end
        if (dsc_valid === 1'b1) begin
          check(!offered, "offer while the previous one is unanswered");
          offered = 1;
        end

        // retention events and entry returns
        if (ret_valid) take_event(int'(ret_kind), int'(ret_entry));
        if (ret_free_valid === 1'b1 && ret_free_reject !== 1'b1) begin
          int j = int'(ret_free_entry);
          check(state[j] == PROGRAMMED && later[j] && verified[j],
                $sformatf("entry %0d returned in state %s, later %0d, verified %0d", j, state[j].name(), later[j], verified[j]));
          state[j] = FREE;
        end
      end
    end
  end

endmodule
