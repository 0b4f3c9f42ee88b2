`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 56;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 40.0;  // 25 MHz shift clock on clk and pclk
  localparam int PATTERN_BITS = 96;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // DESIGN
  // Shift mode: resets held released at the pins, which test_mode passes
  // straight to the flops, and every functional input at 0.
`ifdef SCAN_TOP
  clf_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .pix_valid   (1'b0),
    .pix_sof     (1'b0),
    .pix_data    (24'd0),
    .evt_valid   (),
    .evt_ready   (1'b0),
    .evt_data    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  clf_fitter dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .lnk_valid  (1'b0),
    .lnk_data   (64'd0),
    .lnk_credit (),
    .res_valid  (),
    .res_data   (),
    .res_credit (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // PATTERN
  // Each chain gets alternating bits, then a one walking through four bytes,
  // then a sequence of its own, so that a shorter or longer chain, or two
  // chains swapped, cannot match.
  function automatic logic pattern(int chain, int index);
    logic [15:0] state;
    if (index < 0 || index >= PATTERN_BITS) return 1'b0;
    if (index < 16) return logic'((index + chain) % 2);
    if (index < 48) return logic'(((index - 16) % 8) == ((index - 16) / 8));
    state = 16'hACE1 ^ 16'(chain * 40503);
    for (int step = 48; step <= index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // CHAIN LENGTHS
  int lengths [CHAINS];
  string lengths_file;
  int longest;

  initial begin
    int handle;
    int chain;
    int length;
    int read;
    int seen;
    bit known [CHAINS];

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan: no +lengths=FILE");
    end
    handle = $fopen(lengths_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan: cannot read %s", lengths_file);
    end
    seen = 0;
    while (!$feof(handle)) begin
      read = $fscanf(handle, "%d %d\n", chain, length);
      if (read != 2) begin
        if ($feof(handle)) break;
        $fatal(1, "scan: unparsed line in %s", lengths_file);
      end
      if (chain < 0 || chain >= CHAINS || known[chain] || length < 1) begin
        $fatal(1, "scan: bad entry %0d %0d in %s", chain, length, lengths_file);
      end
      lengths[chain] = length;
      known[chain] = 1'b1;
      seen++;
    end
    $fclose(handle);
    if (seen != CHAINS) begin
      $fatal(1, "scan: %s gives %0d chains, the design has %0d", lengths_file, seen, CHAINS);
    end
    longest = 0;
    foreach (lengths[index]) begin
      if (lengths[index] > longest) longest = lengths[index];
    end
  end

  // SHIFT AND COMPARE
  // After n rising edges, scan_out of a chain of length L shows the bit that
  // went in at edge n - L + 1, which is pattern bit n - L.
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    int failed;
    logic expected;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int edge_count = 1; edge_count < longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain] && edge_count < lengths[chain] + PATTERN_BITS) begin
          expected = pattern(chain, edge_count - lengths[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan: chain %0d bit %0d: got %b, expected %b", chain,
                       edge_count - lengths[chain], scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d: %0d of %0d bits wrong", chain, lengths[chain],
               errors[chain], compared[chain]);
      if (errors[chain] != 0 || compared[chain] != PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, longest + PATTERN_BITS);
    end
    $finish;
  end

endmodule
