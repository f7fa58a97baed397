// Shifts a pseudo-random pattern through every scan chain of a netlist
`timescale 1ns/1ps

module scan_shift;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;

  // Samples over which a seen length must hold
  localparam int MIN_COMPARED = 64;

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;

  bit   pattern [CHAIN_COUNT][SHIFT_CYCLES + 1];
  logic sampled [CHAIN_COUNT][SHIFT_CYCLES + 1];

  `include "scan_dut.svh"

  // both clocks at the shift period, in phase
  always #(PERIOD / 2) begin
    clk = !clk;
    pclk = !pclk;
  end

  // Compares the outputs with the pattern delayed by a length, in one
  // polarity, from that length to the end. X and Z never match.
  function automatic bit follows(int chain, int length, bit inverted);
    for (int cycle = length; cycle <= SHIFT_CYCLES; cycle++) begin
      if (sampled[chain][cycle] !== (pattern[chain][cycle - length] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failed;

    // one 32-bit LFSR a chain, each from its own seed
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [31:0] state;
      state = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end

    // Bit k is driven before rising edge k; after k edges a chain of
    // length L shows bit k - L.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // length and polarity seen at each scan_out
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int    seen_length;
      bit    seen_inverted;
      int    unknown;
      int    first_unknown;
      bit    pass;
      string polarity;
      string seen_polarity;

      seen_length = -1;
      for (int length = 1; length <= SHIFT_CYCLES - MIN_COMPARED && seen_length < 0; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (seen_length < 0 && follows(chain, length, inverted[0])) begin
            seen_length = length;
            seen_inverted = inverted[0];
          end
        end
      end

      unknown = 0;
      first_unknown = -1;
      for (int cycle = CHAIN_LENGTH[chain]; cycle <= SHIFT_CYCLES; cycle++) begin
        if ($isunknown(sampled[chain][cycle])) begin
          unknown++;
          if (first_unknown < 0) begin
            first_unknown = cycle;
          end
        end
      end

      pass = seen_length == CHAIN_LENGTH[chain] && seen_inverted == CHAIN_INVERTED[chain] && unknown == 0;
      polarity = CHAIN_INVERTED[chain] ? "inverted" : "true";
      seen_polarity = seen_length < 0 ? "-" : seen_inverted ? "inverted" : "true";
      $display("scan chain %0d name \"%s\" clock %s length %0d seen %s polarity %s seen %s unknown %0d %s",
               chain, CHAIN_NAME[chain], CHAIN_CLOCK[chain], CHAIN_LENGTH[chain],
               seen_length < 0 ? "none" : $sformatf("%0d", seen_length), polarity, seen_polarity,
               unknown, pass ? "PASS" : "FAIL");
      if (unknown > 0) begin
        $display("scan chain %0d: scan_out[%0d] unknown in shift cycle %0d, %0d cycles after the chain filled",
                 chain, chain, first_unknown, first_unknown - CHAIN_LENGTH[chain]);
      end
      if (!pass) begin
        failed++;
      end
    end

    $display("scan shift: %0d chains, %0d pass, %0d fail, %0d shift cycles of %0.0f ns",
             CHAIN_COUNT, CHAIN_COUNT - failed, failed, SHIFT_CYCLES, PERIOD / 1ns);
    if (failed > 0) begin
      $error("scan shift: %0d chains fail", failed);
    end
    $finish;
  end

endmodule
