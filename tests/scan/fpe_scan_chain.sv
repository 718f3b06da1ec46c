// One scan chain: shifts a flush pattern in and checks that it leaves exactly the chain's length later
module fpe_scan_chain #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   mismatches
);

  localparam int REPORT_LIMIT = 5;

  int length;
  int span;
  int inverted;
  int shifts = 0;
  int compared = 0;
  int last_shift;

  // 0011 for one span, ones for one span, zeros for one span, then 0011 again
  function automatic logic pattern(int shift);
    if (shift < span) begin
      return shift[1];
    end
    if (shift < 2 * span) begin
      return 1'b1;
    end
    if (shift < 3 * span) begin
      return 1'b0;
    end
    return shift[1];
  endfunction

  initial begin
    done = 1'b0;
    mismatches = 0;
    scan_in = 1'bx;
    if (!$value$plusargs($sformatf("length_%0d=%%d", CHAIN), length)
        || !$value$plusargs($sformatf("inverted_%0d=%%d", CHAIN), inverted)
        || !$value$plusargs("span=%d", span)) begin
      $error("SCAN FAIL chain %0d: no length, inversion or span given", CHAIN);
      $finish;
    end
    if (length < 1 || span < length) begin
      $error("SCAN FAIL chain %0d: length %0d with span %0d", CHAIN, length, span);
      $finish;
    end
    last_shift = length + 3 * span + 8;
    #1;
    scan_in = pattern(0);
  end

  always @(posedge clk) begin
    shifts <= shifts + 1;
  end

  // The output after n shifts is the input of shift n - length. Before that
  // it still shows the chain's unknown power-up state.
  always @(negedge clk) begin
    if (!done) begin
      if (shifts == length - 1 && !$isunknown(scan_out)) begin
        mismatches++;
        $display("SCAN FAIL chain %0d: output known (%b) after %0d shifts, before the pattern can arrive",
                 CHAIN, scan_out, shifts);
      end
      if (shifts >= length) begin
        compared++;
        if (scan_out !== (pattern(shifts - length) ^ inverted[0])) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d: shift %0d output %b, expected %b", CHAIN, shifts, scan_out,
                     pattern(shifts - length) ^ inverted[0]);
          end
        end
      end
      scan_in = pattern(shifts);
      if (shifts == last_shift) begin
        done = 1'b1;
        $display("SCAN chain %0d: length %0d, %0d bits compared, %0d mismatches", CHAIN, length, compared,
                 mismatches);
      end
    end
  end

endmodule
