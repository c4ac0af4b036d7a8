// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 256;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;

  // Unknown until the shift starts, so that each output turns known exactly
  // when the first bit given arrives
  logic [15:0] scan_in = 'x;

  logic [15:0] scan_out;
  logic mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic rr_out_valid;
  logic [1:0] rr_out_kind;
  logic [15:0] rr_out_addr;
  logic [31:0] rr_out_data;

  // Watched by the monitors bound into the SRAM macros
  logic shifting = 1'b0;
  int enabled_srams = 0;

  dalby_dfs dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .pix_clk       (pix_clk),
    .pix_rst_n     (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .dp_line       ('0),
    .dp_hpos       ('0),
    .dp_hblank     (1'b0),
    .dp_vblank     (1'b0),
    .dp_fill       ('0),
    .mc_cmd_valid  (mc_cmd_valid),
    .mc_cmd_data   (mc_cmd_data),
    .mc_cmd_ready  (1'b0),
    .mc_evt_valid  (1'b0),
    .mc_evt_kind   ('0),
    .mc_evt_rank   (1'b0),
    .mc_evt_bank   ('0),
    .mc_evt_row    ('0),
    .rr_in_valid   (1'b0),
    .rr_in_kind    ('0),
    .rr_in_addr    ('0),
    .rr_in_data    ('0),
    .rr_out_valid  (rr_out_valid),
    .rr_out_kind   (rr_out_kind),
    .rr_out_addr   (rr_out_addr),
    .rr_out_data   (rr_out_data),
    .strap_node_id (4'd0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // All three clocks shift at 100 MHz
  always #5 begin
    core_clk = ~core_clk;
    pix_clk = ~pix_clk;
    ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Chain table from the layout check
  task automatic read_chains(input string path);
    int file, chain, chain_length, chain_inverting, count;
    string line, clock;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain table %s", path);
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      count = $sscanf(line, "%d %s %d %d", chain, clock, chain_length, chain_inverting);
      if (count != 4) continue;
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "bad row in the chain table: %s", line);
      length[chain] = chain_length;
      inverting[chain] = chain_inverting != 0;
      seen[chain] = 1'b1;
    end
    $fclose(file);
    foreach (seen[k])
      if (!seen[k]) $fatal(1, "chain %0d is missing from the chain table", k);
  endtask

  // A marker of eight ones and eight zeros, then a 32-bit LFSR of its own per chain
  task automatic make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
      for (int t = 0; t < MAX_LENGTH + EXTRA_CYCLES; t++) begin
        if (t < 16) begin
          pattern[k][t] = t < 8;
        end else begin
          pattern[k][t] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endtask

  string chains_path;
  int cycles;
  int failed;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "no +chains=FILE");
    read_chains(chains_path);
    make_patterns();
    cycles = 0;
    failed = 0;
    foreach (length[k]) begin
      cycles = length[k] > cycles ? length[k] : cycles;
      first_known[k] = -1;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    cycles += EXTRA_CYCLES;

    // Shift, driving scan_in away from the rising edge
    shifting = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        // The first edge took the unknown start, so the output now holds the bit given at c - length
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = c;
        if (c >= length[k] && scan_out[k] !== (pattern[k][c - length[k]] ^ inverting[k])) begin
          if (first_mismatch[k] < 0) first_mismatch[k] = c;
          mismatches[k]++;
        end
        scan_in[k] = pattern[k][c];
      end
    end
    shifting = 1'b0;

    // Report
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && first_known[k] == length[k]) begin
        $display("chain %2d: %4d flops, %s, %0d bits checked", k, length[k],
                 inverting[k] ? "inverting" : "non-inverting", cycles - length[k]);
      end else begin
        $display("chain %2d: wrong, %0d of %0d bits differ from cycle %0d and the output is known from cycle %0d, against %0d flops %s in the table",
                 k, mismatches[k], cycles - length[k], first_mismatch[k], first_known[k], length[k],
                 inverting[k] ? "inverting" : "non-inverting");
        failed++;
      end
    end
    if (enabled_srams != 0) begin
      $display("SRAM enabled in shift at %0d clock edges", enabled_srams);
    end
    if (failed != 0 || enabled_srams != 0) begin
      $error("SCAN FAIL: %0d of %0d chains wrong, %0d SRAM edges enabled", failed, CHAINS, enabled_srams);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles, SRAMs disabled", CHAINS, cycles);
    end
    $finish;
  end

endmodule

// Chip enable of every SRAM macro while shifting
module scan_ce_watch (
  input logic clk,
  input logic ce
);

  bit reported = 1'b0;

  always @(posedge clk) begin
    if (scan_shift_tb.shifting && ce !== 1'b0) begin
      scan_shift_tb.enabled_srams++;
      if (!reported) $display("SRAM chip enable %b in shift at %m, %0t", ce, $realtime);
      reported = 1'b1;
    end
  end

endmodule

bind fakeram_256x64 scan_ce_watch u_ce_watch (.clk(clk), .ce(ce_in));
bind fakeram7_64x28 scan_ce_watch u_ce_watch (.clk(clk), .ce(ce_in));
