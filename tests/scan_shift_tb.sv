// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SUVA_TDF
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int LINK_CHAINS = 8;
  localparam realtime PERIOD = 10.0;
  localparam int REPORTED_ERRORS = 4;

  logic clock = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Netlist under test, shift mode throughout
  // Other inputs stay open, so that an unknown on them must not reach a chain.
`ifdef SUVA_TDF
  suva_tdf dut (
    .core_clk(clock),
    .apb_pclk(clock),
    .core_rst_n(1'b1),
    .apb_presetn(1'b1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  suva_link dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2) clock = ~clock;

  int lengths[CHAINS];
  int cycles;
  bit stream[CHAINS][];
  int errors[CHAINS];
  int compared[CHAINS];

  // Read chain lengths from a stitch record
  function automatic void read_record(string path, ref int found[int]);
    int file;
    int chain;
    int position;
    string line;
    string clock_name;
    string instance_name;
    int count[int];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d %s", chain, clock_name, position, instance_name) != 4) begin
        $fatal(1, "scan shift: unparsed line in %s: %s", path, line);
      end
      count[chain] = count.exists(chain) ? count[chain] + 1 : 1;
      if (!found.exists(chain) || position + 1 > found[chain]) begin
        found[chain] = position + 1;
      end
    end
    $fclose(file);
    foreach (found[chain]) begin
      if (count[chain] != found[chain]) begin
        $fatal(1, "scan shift: chain %0d of %s has %0d entries for %0d positions", chain, path, count[chain], found[chain]);
      end
    end
  endfunction

  // Map each scan port to its chain length
  task automatic read_lengths();
    string link_path;
    string spine_path;
    int link[int];
    int spine[int];

    if (!$value$plusargs("link_chains=%s", link_path)) begin
      $fatal(1, "scan shift: +link_chains=FILE is missing");
    end
    read_record(link_path, link);
    if (link.num() != LINK_CHAINS) begin
      $fatal(1, "scan shift: %s has %0d chains, not %0d", link_path, link.num(), LINK_CHAINS);
    end
`ifdef SUVA_TDF
    if (!$value$plusargs("spine_chains=%s", spine_path)) begin
      $fatal(1, "scan shift: +spine_chains=FILE is missing");
    end
    read_record(spine_path, spine);
    if (spine.num() != 8) begin
      $fatal(1, "scan shift: %s has %0d chains, not 8", spine_path, spine.num());
    end
    for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
      lengths[bit_index] = bit_index < 8 ? spine[bit_index] : link[(bit_index - 8) % LINK_CHAINS];
    end
`else
    for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
      lengths[bit_index] = link[bit_index];
    end
`endif
  endtask

  // Shift random streams through every chain and compare each bit that leaves
  // Each flip-flop's QN feeds the next, so a bit leaves inverted when the chain is odd in length.
  initial begin
    int longest;
    int shortest;
    int source;
    logic expected;

    read_lengths();
    longest = 0;
    shortest = lengths[0];
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
    end
    cycles = 2 * longest + 16;
    $display("scan shift: %0d chains of %0d to %0d flip-flops, %0d cycles of %.1f ns", CHAINS,
             shortest, longest, cycles, PERIOD);

    // Draw each chain's stream, so that a swapped or merged chain shows
    foreach (stream[chain]) begin
      stream[chain] = new[cycles + 2];
    end
    foreach (stream[chain, cycle]) begin
      stream[chain][cycle] = $urandom_range(1);
    end

    // Set the first bit before the first edge
    foreach (scan_in[chain]) begin
      scan_in[chain] = stream[chain][1];
    end

    // Compare each bit that leaves, then set the next bit in
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          source = cycle - lengths[chain] + 1;
          expected = stream[chain][source] ^ lengths[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d in)", chain, cycle,
                       scan_out[chain], expected, source);
            end
          end
        end
        scan_in[chain] = stream[chain][cycle + 1];
      end
      if (cycle % 1000 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    $display("scan shift: %0d cycles shifted by %.3f us", cycles, $realtime / 1000.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flip-flops, %s, %0d bits compared, %0d wrong", chain, lengths[chain],
               lengths[chain][0] ? "inverted" : "unchanged", compared[chain], errors[chain]);
    end
    if (errors.sum() != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift: %0d wrong bits", errors.sum());
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
