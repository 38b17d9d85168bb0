`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  // 0011 repeated, then a single one among zeros, so that a chain of any other length or polarity shows
  localparam int PATTERN = 96;
  localparam int MARKER = 72;

  logic [CLOCKS-1:0] clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  function automatic logic stimulus(int shift);
    if (shift < 0 || shift >= PATTERN) return 1'b0;
    if (shift < 64) return 1'((shift % 4) / 2);
    return 1'(shift == MARKER);
  endfunction

  int longest [CLOCKS];
  logic observed [CHAINS][$];
  int failures = 0;

  // the length and polarity that explain what came out, if any
  function automatic string explain(int chain);
    for (int length = 1; length <= observed[chain].size(); length++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1;
        for (int shift = length - 1; shift < observed[chain].size() && match; shift++) begin
          if (observed[chain][shift] !== (stimulus(shift - length + 1) ^ 1'(flip))) match = 0;
        end
        if (match) begin
          return $sformatf("the pattern came out after %0d shifts%s", length, flip != INVERTED[chain] ? ", inverted" : "");
        end
      end
    end
    return "the pattern never came out whole";
  endfunction

  initial begin
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest[CLOCK[chain]]) longest[CLOCK[chain]] = LENGTH[chain];
    end

    // each clock shifts its own chains while the other rests
    for (int domain = 0; domain < CLOCKS; domain++) begin
      for (int shift = 0; shift < longest[domain] + PATTERN; shift++) begin
        foreach (LENGTH[chain]) begin
          if (CLOCK[chain] == domain) scan_in[chain] = stimulus(shift);
        end
        #5 clock[domain] = 1'b1;
        #5 clock[domain] = 1'b0;
        foreach (LENGTH[chain]) begin
          if (CLOCK[chain] == domain) observed[chain].push_back(scan_out[chain]);
        end
      end
    end

    // compare with the traced length and polarity
    foreach (LENGTH[chain]) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      if (LENGTH[chain] == 0) continue;
      for (int shift = LENGTH[chain] - 1; shift < observed[chain].size(); shift++) begin
        if (observed[chain][shift] !== (stimulus(shift - LENGTH[chain] + 1) ^ INVERTED[chain])) begin
          mismatches++;
          if (first < 0) first = shift;
        end
      end
      if (mismatches == 0) begin
        $display("scan flush: chain %0d (%s) shifts %0d flip-flops as traced", chain, CLOCK_NAME[CLOCK[chain]],
                 LENGTH[chain]);
      end
      else begin
        failures++;
        $display("scan flush: chain %0d (%s) FAILS, %0d of %0d bits wrong from shift %0d; traced %0d flip-flops%s, %s",
                 chain, CLOCK_NAME[CLOCK[chain]], mismatches, observed[chain].size() - LENGTH[chain] + 1, first,
                 LENGTH[chain], INVERTED[chain] ? " inverting" : "", explain(chain));
      end
    end

    if (failures) begin
      $display("scan flush: FAIL, %0d chains", failures);
      $error("scan flush failed");
    end
    else $display("scan flush: PASS, every chain");
    $finish;
  end

endmodule
