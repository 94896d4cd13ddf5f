`timescale 1ns / 1ps

module tb_scan;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH + 64;

  logic         clk_fast = 1'b0;
  logic         clk_slow = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  wire          grid_ready;
  wire          llr_valid;
  wire  [191:0] llr_data;
  wire  [5:0]   llr_count;
  wire          llr_last;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;

  agusan_slrx dut (
    .clk_fast      (clk_fast),
    .clk_slow      (clk_slow),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .grid_valid    (1'b0),
    .grid_ready    (grid_ready),
    .grid_data     (64'd0),
    .grid_sym      (4'd0),
    .grid_first    (1'b0),
    .grid_last     (1'b0),
    .llr_valid     (llr_valid),
    .llr_ready     (1'b0),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_last      (llr_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // scan_clk at 100 MHz
  always #5 scan_clk = ~scan_clk;

  int       length [CHAINS];
  bit       invert [CHAINS];
  bit       sent [CHAINS][MAX_CYCLES];
  logic     seen [CHAINS][MAX_CYCLES];
  int       errors = 0;
  int       unknown = 0;
  int       checked = 0;

  // chain map: index, domain, length, inversion, first and last flop
  task automatic read_map(input string path);
    int    file;
    int    index;
    int    flops;
    int    parity;
    string domain;
    string first;
    string last;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain map %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    while ($fscanf(file, "%d %s %d %d %s %s", index, domain, flops, parity, first, last) == 6) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH)
        $fatal(1, "bad chain map line for chain %0d", index);
      length[index] = flops;
      invert[index] = parity[0];
      $display("chain %2d  %s  %4d flops  %s", index, domain, flops, parity ? "inverting" : "in phase");
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] < 0) $fatal(1, "chain %0d is missing from the map", chain);
  endtask

  // the shift delay near the mapped length that best explains a failing chain's output
  task automatic best_delay(input int chain, input int cycles, output int delay, output int misses);
    misses = cycles;
    delay = -1;
    for (int shift = length[chain] - 256; shift < length[chain] + 256; shift++) begin
      if (shift < 1 || shift >= cycles) continue;
      for (int polarity = 0; polarity < 2; polarity++) begin
        int count = 0;
        for (int cycle = shift; cycle < cycles; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - shift] ^ polarity[0])) count++;
        if (count < misses) begin
          misses = count;
          delay = shift;
        end
      end
    end
  endtask

  initial begin
    string map;
    int    seed;
    int    longest;
    int    fill;
    int    cycles;
    int    chain_errors [CHAINS];
    int    first_known [CHAINS];

    if (!$value$plusargs("map=%s", map)) $fatal(1, "no +map=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_map(map);
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;

    // 0011 over the longest chain, then random bits over it, then 0011 again to flush them out
    fill = longest + 8;
    cycles = 3 * fill;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++)
        sent[chain][cycle] = (cycle >= fill && cycle < 2 * fill) ? 1'($urandom()) : cycle[1];
      chain_errors[chain] = 0;
      first_known[chain] = -1;
    end

    // Inputs change and outputs are sampled at the falling edge, half a period away from the
    // rising edge that shifts. Output j then shows the bit driven length cycles before it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          checked++;
          if ($isunknown(scan_out[chain])) begin
            unknown++;
            chain_errors[chain]++;
          end else if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            errors++;
            chain_errors[chain]++;
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // With four states every flop starts unknown, so the first known output tells the length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] >= 0 && first_known[chain] != 0 && first_known[chain] != length[chain]) begin
        $display("chain %0d: first known output after %0d shifts, the map has %0d flops",
                 chain, first_known[chain], length[chain]);
        chain_errors[chain]++;
        errors++;
      end
      if (chain_errors[chain] != 0) begin
        int delay;
        int misses;
        best_delay(chain, cycles, delay, misses);
        $display("chain %0d: %0d of %0d bits wrong; the output fits a chain of %0d flops best (%0d misses)",
                 chain, chain_errors[chain], cycles - length[chain], delay, misses);
      end
    end

    // scan_out stays at 0 in the functional modes
    test_mode = 1'b0;
    scan_en = 1'b0;
    #20;
    if (scan_out !== 16'h0000) begin
      $display("scan_out is %h with test_mode at 0", scan_out);
      errors++;
    end

    $display("%0d bits checked over %0d shifts, %0d wrong, %0d unknown", checked, cycles, errors, unknown);
    if (errors == 0 && unknown == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
