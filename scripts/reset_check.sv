// Control outputs after reset, in four states, with no traffic at the inputs
`timescale 1ns/1ps

module reset_check;

  // Each reset pin is held low for five rising edges of its own clock,
  // because a domain may take four cycles to enter reset after its pin falls
  // and one edge in reset must then clear it. Both pins rise together.
  localparam int RESET_CYCLES = 5;

  // pclk is clk divided by eight, with every pclk edge on a falling clk edge,
  // so the two clocks never rise together and pins never change on an edge
  // that samples them.
  localparam int PCLK_RATIO = 8;
  localparam int RELEASE_CYCLE = PCLK_RATIO * RESET_CYCLES;

  // checked clk cycles after release, 40 of pclk
  localparam int CHECK_CYCLES = 40 * PCLK_RATIO;

  // rst_n is unknown until it falls, as at power-up
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'b0;

  int    samples [string];
  int    unknown [string];
  int    nonzero [string];
  int    first [string];
  string clock_of [string];
  bit    quiet_of [string];

  `include "reset_dut.svh"

  function automatic void check_output(string name, logic value, bit quiet, string clock, int cycle);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
      nonzero[name] = 0;
      first[name] = -1;
      clock_of[name] = clock;
      quiet_of[name] = quiet;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      unknown[name]++;
    end else if (quiet && value) begin
      nonzero[name]++;
    end else begin
      return;
    end
    if (first[name] < 0) begin
      first[name] = cycle;
      $display("reset check: %s is %b in %s cycle %0d after release", name, value, clock, cycle);
    end
  endfunction

  initial begin
    int failed;

    // Cycle n ends with the falling clk edge at n x 1.25 ns. Outputs are
    // sampled there before the pins and clocks change.
    for (int cycle = 1; cycle <= RELEASE_CYCLE + CHECK_CYCLES; cycle++) begin
      #0.625 clk = 1'b1;
      #0.625;

      if (cycle >= RELEASE_CYCLE) begin
        sample_clk_outputs(cycle - RELEASE_CYCLE);
        if (HAS_PCLK && cycle % PCLK_RATIO == 0) begin
          sample_pclk_outputs((cycle - RELEASE_CYCLE) / PCLK_RATIO);
        end
      end

      if (cycle == RELEASE_CYCLE - RESET_CYCLES) begin
        rst_n = 1'b0;
      end
      if (cycle == RELEASE_CYCLE) begin
        rst_n = 1'b1;
        presetn = 1'b1;
      end

      clk = 1'b0;
      if (cycle % (PCLK_RATIO / 2) == 0) begin
        pclk = !pclk;
      end
    end

    failed = 0;
    foreach (samples[name]) begin
      bit pass;
      pass = unknown[name] == 0 && nonzero[name] == 0;
      $display("reset port %s clock %s rule %s samples %0d unknown %0d nonzero %0d first %0d %s",
               name, clock_of[name], quiet_of[name] ? "zero" : "known", samples[name],
               unknown[name], nonzero[name], first[name], pass ? "PASS" : "FAIL");
      if (!pass) begin
        failed++;
      end
    end
    $display("reset check: %0d control outputs, %0d pass, %0d fail, reset %0d cycles, %0d clk cycles after release",
             samples.size(), samples.size() - failed, failed, RESET_CYCLES, CHECK_CYCLES);
    if (samples.size() != CHECKED_COUNT || failed > 0) begin
      $error("reset check: %0d of %0d control outputs fail", failed, CHECKED_COUNT);
    end
    $finish;
  end

endmodule
