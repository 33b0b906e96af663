`timescale 1ps / 1ps

module scan_shift_tb;

  logic shift_clock = 1'b0;

  `include "scan_shift_dut.svh"

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = longest() + 256;

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  // 100 MHz shift clock
  always #5000 shift_clock = ~shift_clock;

  // Every cycle the outputs are sampled, then the next bit goes in, half a
  // period before the rising edge. Bit n comes back at sample n + length.
  initial begin
    int errors;
    int found;
    int wrong;
    int differ;
    errors = 0;
    scan_in_bus = '0;
    @(negedge shift_clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out_bus[BITS[chain]];
        sent[chain][cycle] = 1'($urandom);
        scan_in_bus[BITS[chain]] = sent[chain][cycle];
      end
      @(negedge shift_clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]))
          wrong++;
      if (wrong == 0) begin
        $display("chain %0d: %0d bits back after %0d cycles", BITS[chain], CYCLES - LENGTH[chain], LENGTH[chain]);
        continue;
      end
      errors++;
      found = -1;
      for (int delay = 1; delay < CYCLES - 64 && found < 0; delay++)
        for (int invert = 0; invert < 2; invert++) begin
          differ = 0;
          for (int cycle = delay; cycle < CYCLES; cycle++)
            if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ 1'(invert)))
              differ++;
          if (differ == 0)
            found = delay;
        end
      $display("chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern comes back after %0d",
               BITS[chain], wrong, CYCLES - LENGTH[chain], LENGTH[chain], found);
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
