// Fetch-ahead credit of the planes. A change of the enabled planes splits the
// CREDIT total equally among them, the remainder to the lowest-numbered ones.
// At every rising edge of hblank seen in a snapshot we compare the enabled
// planes' fill levels in the next cycle and move one line of credit from the
// fullest to the emptiest when they differ by more than the threshold.
module dfs_blank_rebalancer
  import dfs_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  cfg_t            cfg,
  input  logic            snap_valid,
  input  logic            snap_hblank,
  input  logic [31:0]     snap_fill,
  output logic [3:0][3:0] credit
);

  // Equal split
  logic [3:0]      enable_seen;
  logic            resplit;
  logic [2:0]      planes;
  logic [3:0]      share;
  logic [1:0]      spare;
  logic [3:0][3:0] split;

  assign resplit = cfg.plane_enable != enable_seen;

  always_comb begin
    planes = 3'd0;
    for (int plane = 0; plane < PLANES; plane++) begin
      planes = planes + {2'd0, cfg.plane_enable[plane]};
    end
  end

  always_comb begin
    share = cfg.credit_total;
    spare = 2'd0;
    case (planes)
      3'd2: begin
        share = {1'b0, cfg.credit_total[3:1]};
        spare = {1'b0, cfg.credit_total[0]};
      end
      3'd3: begin
        share = cfg.credit_total / 4'd3;
        spare = 2'(cfg.credit_total % 4'd3);
      end
      3'd4: begin
        share = {2'd0, cfg.credit_total[3:2]};
        spare = cfg.credit_total[1:0];
      end
      default: begin
        share = cfg.credit_total;
        spare = 2'd0;
      end
    endcase
  end

  always_comb begin
    logic [1:0] rank;
    rank = 2'd0;
    for (int plane = 0; plane < PLANES; plane++) begin
      split[plane] = 4'd0;
      if (cfg.plane_enable[plane]) begin
        split[plane] = share + {3'd0, rank < spare};
        rank = rank + 2'd1;
      end
    end
  end

  // Fill levels at the start of horizontal blanking
  logic            hblank_seen;
  logic            blank_edge;
  logic            compare;
  logic [3:0][7:0] fill;
  logic            fill_clk;

  assign blank_edge = snap_valid && snap_hblank && !hblank_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= '0;
      hblank_seen <= 1'b0;
      compare <= 1'b0;
    end else begin
      enable_seen <= cfg.plane_enable;
      if (snap_valid) begin
        hblank_seen <= snap_hblank;
      end
      compare <= blank_edge;
    end
  end

  dfs_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (blank_edge || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (blank_edge) begin
      fill <= snap_fill;
    end
  end

  // Fullest and emptiest enabled plane, ties to the lower number
  logic [3:0] fullest;
  logic [3:0] emptiest;
  logic [7:0] high;
  logic [7:0] low;
  logic [3:0] donor_credit;
  logic [7:0] difference;
  logic       move;

  always_comb begin
    for (int i = 0; i < PLANES; i++) begin
      fullest[i] = cfg.plane_enable[i];
      emptiest[i] = cfg.plane_enable[i];
      for (int j = 0; j < PLANES; j++) begin
        if (j < i && cfg.plane_enable[j]) begin
          fullest[i] = fullest[i] && fill[i] > fill[j];
          emptiest[i] = emptiest[i] && fill[i] < fill[j];
        end
        if (j > i && cfg.plane_enable[j]) begin
          fullest[i] = fullest[i] && fill[i] >= fill[j];
          emptiest[i] = emptiest[i] && fill[i] <= fill[j];
        end
      end
    end
  end

  always_comb begin
    high = 8'd0;
    low = 8'd0;
    donor_credit = 4'd0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (fullest[plane]) begin
        high = fill[plane];
        donor_credit = credit[plane];
      end
      if (emptiest[plane]) begin
        low = fill[plane];
      end
    end
  end

  assign difference = high - low;
  assign move = compare && !resplit && difference > cfg.rebalance_threshold && donor_credit > 4'd1;

  // Credit
  logic credit_clk;

  dfs_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (resplit || move || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (resplit) begin
      credit <= split;
    end else if (move) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (fullest[plane]) begin
          credit[plane] <= credit[plane] - 4'd1;
        end
        if (emptiest[plane]) begin
          credit[plane] <= credit[plane] + 4'd1;
        end
      end
    end
  end

endmodule
