// Bank tracker: open row and timing counters of the 32 banks of the channel.
// Our own commands update a bank when they are transferred, and controller events
// when they arrive. The event goes first when both meet in one cycle. From this
// state each bank's RD and ACT-or-PRE ready bits for the next cycle are computed,
// and the window registers them with its entries. The change records tell the
// entries what changed at the last edge, so that their copies of bank state stay
// in step with the ready bits.
module dfs_bank_tracker
  import dfs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [6:0]          t_rcd,
  input  logic [6:0]          t_ras,
  input  logic [6:0]          t_rp,
  input  logic [6:0]          t_rc,
  input  logic [7:0]          t_rfc_pb,
  input  logic [7:0]          t_rfc_ab,

  input  logic                evt_valid,
  input  logic [1:0]          evt_kind,
  input  logic [4:0]          evt_bank,
  input  logic [ROW_BITS-1:0] evt_row,

  input  logic                sent_valid,
  input  logic [1:0]          sent_cmd,
  input  logic [4:0]          sent_bank,
  input  logic [ROW_BITS-1:0] sent_row,

  input  logic                pick_valid,
  input  logic [4:0]          pick_bank,

  output logic [BANKS-1:0]    rd_ready,
  output logic [BANKS-1:0]    turn_ready,

  input  logic [4:0]          look_bank,
  output logic                look_open,
  output logic                look_known,
  output logic [ROW_BITS-1:0] look_row,

  output logic                chg_evt_valid,
  output logic [1:0]          chg_evt_kind,
  output logic [4:0]          chg_evt_bank,
  output logic [ROW_BITS-1:0] chg_evt_row,
  output logic                chg_sent_valid,
  output logic                chg_sent_open,
  output logic [4:0]          chg_sent_bank,
  output logic [ROW_BITS-1:0] chg_sent_row
);

  // A counter that reaches zero in cycle c lets the pick take the bank in c+1,
  // and the command is transferred at the end of c+3 at the earliest. Counters
  // are loaded one cycle after the transfer or event, so they are loaded with the
  // limit less four, which still leaves one cycle to spare.
  localparam int LEAD = 4;

  function automatic logic [6:0] short_wait(input logic [6:0] limit);
    return (limit > 7'(LEAD)) ? limit - 7'(LEAD) : 7'd0;
  endfunction

  function automatic logic [7:0] long_wait(input logic [7:0] limit);
    return (limit > 8'(LEAD)) ? limit - 8'(LEAD) : 8'd0;
  endfunction

  logic [6:0] load_rcd;
  logic [6:0] load_ras;
  logic [6:0] load_rp;
  logic [6:0] load_rc;
  logic [7:0] load_rfc_pb;
  logic [7:0] load_rfc_ab;

  assign load_rcd = short_wait(t_rcd);
  assign load_ras = short_wait(t_ras);
  assign load_rp = short_wait(t_rp);
  assign load_rc = short_wait(t_rc);
  assign load_rfc_pb = long_wait(t_rfc_pb);
  assign load_rfc_ab = long_wait(t_rfc_ab);

  // Which banks the event and the transfer touch
  logic [BANKS-1:0] evt_close;
  logic [BANKS-1:0] evt_open;
  logic [BANKS-1:0] evt_refresh;
  logic [BANKS-1:0] evt_refresh_all;
  logic [BANKS-1:0] sent_act;
  logic [BANKS-1:0] sent_pre;
  logic [BANKS-1:0] sent_any;
  logic [BANKS-1:0] picked;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      evt_close[b] = evt_valid && evt_bank == 5'(b) && evt_kind == EVT_CLOSE;
      evt_open[b] = evt_valid && evt_bank == 5'(b) && evt_kind == EVT_OPEN;
      evt_refresh[b] = evt_valid && evt_bank == 5'(b) && evt_kind == EVT_REFRESH;
      evt_refresh_all[b] = evt_valid && evt_bank[4] == b[4] && evt_kind == EVT_REFRESH_ALL;
      sent_any[b] = sent_valid && sent_bank == 5'(b);
      sent_act[b] = sent_any[b] && sent_cmd == CMD_ACT;
      sent_pre[b] = sent_any[b] && sent_cmd == CMD_PRE;
      picked[b] = pick_valid && pick_bank == 5'(b);
    end
  end

  // Bank state
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_known;
  logic [BANKS-1:0] pending;
  logic [6:0]       rcd_count [BANKS];
  logic [6:0]       ras_count [BANKS];
  logic [6:0]       rp_count [BANKS];
  logic [6:0]       rc_count [BANKS];
  logic [7:0]       rfc_count [BANKS];

  // After reset every bank counts as open on an unknown row, and as activated
  // just now, so the first command to it is a PRE after tRC. The reset loads
  // the full tRC, because there is no transfer cycle to take off.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        bank_open[b] <= 1'b1;
        bank_known[b] <= 1'b0;
        pending[b] <= 1'b0;
        rcd_count[b] <= '0;
        ras_count[b] <= '0;
        rp_count[b] <= '0;
        rc_count[b] <= t_rc;
        rfc_count[b] <= '0;
      end else begin
        // Event first, then our transfer over it
        if (evt_close[b] || evt_refresh[b] || evt_refresh_all[b]) begin
          bank_open[b] <= 1'b0;
          bank_known[b] <= 1'b1;
        end
        if (evt_open[b]) begin
          bank_open[b] <= 1'b1;
          bank_known[b] <= 1'b1;
        end
        if (sent_act[b]) begin
          bank_open[b] <= 1'b1;
          bank_known[b] <= 1'b1;
        end
        if (sent_pre[b]) begin
          bank_open[b] <= 1'b0;
          bank_known[b] <= 1'b1;
        end

        pending[b] <= (pending[b] && !sent_any[b]) || picked[b];

        if (evt_open[b] || sent_act[b]) begin
          rcd_count[b] <= load_rcd;
          ras_count[b] <= load_ras;
          rc_count[b] <= load_rc;
        end else begin
          rcd_count[b] <= rcd_count[b] - 7'(rcd_count[b] != '0);
          ras_count[b] <= ras_count[b] - 7'(ras_count[b] != '0);
          rc_count[b] <= rc_count[b] - 7'(rc_count[b] != '0);
        end

        if (evt_close[b] || sent_pre[b]) begin
          rp_count[b] <= load_rp;
        end else begin
          rp_count[b] <= rp_count[b] - 7'(rp_count[b] != '0);
        end

        if (evt_refresh_all[b]) begin
          rfc_count[b] <= load_rfc_ab;
        end else if (evt_refresh[b]) begin
          rfc_count[b] <= load_rfc_pb;
        end else begin
          rfc_count[b] <= rfc_count[b] - 8'(rfc_count[b] != '0);
        end
      end
    end
  end

  // Open row, one gated group per bank
  logic [ROW_BITS-1:0] bank_row [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_row
    logic row_load;
    logic row_clk;

    assign row_load = evt_open[b] || sent_act[b] || !rst_n;

    dfs_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_load),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [ROW_BITS-1:0] row_q;

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_q <= '0;
      end else if (sent_act[b]) begin
        row_q <= sent_row;
      end else begin
        row_q <= evt_row;
      end
    end

    assign bank_row[b] = row_q;
  end

  // Ready bits for the next cycle, from this cycle's state. A bank waiting for
  // the transfer of its command is not ready. A RD changes no state, so its
  // bank is free again in the cycle after its transfer, one cycle before the
  // other commands.
  logic [BANKS-1:0] waiting;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      waiting[b] = pending[b] && !(sent_any[b] && sent_cmd == CMD_RD);
      rd_ready[b] = bank_open[b] && bank_known[b] && rcd_count[b] == '0 && !waiting[b];
      if (bank_open[b]) begin
        turn_ready[b] = ras_count[b] == '0 && (bank_known[b] || rc_count[b] == '0) && !waiting[b];
      end else begin
        turn_ready[b] = rp_count[b] == '0 && rc_count[b] == '0 && rfc_count[b] == '0 && !waiting[b];
      end
    end
  end

  // State for a descriptor entering the window
  assign look_open = bank_open[look_bank];
  assign look_known = bank_known[look_bank];
  assign look_row = bank_row[look_bank];

  // Change records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chg_evt_valid <= 1'b0;
      chg_evt_kind <= '0;
      chg_evt_bank <= '0;
      chg_evt_row <= '0;
      chg_sent_valid <= 1'b0;
      chg_sent_open <= 1'b0;
      chg_sent_bank <= '0;
      chg_sent_row <= '0;
    end else begin
      chg_evt_valid <= evt_valid;
      chg_evt_kind <= evt_kind;
      chg_evt_bank <= evt_bank;
      chg_evt_row <= evt_row;
      chg_sent_valid <= sent_valid && (sent_cmd == CMD_ACT || sent_cmd == CMD_PRE);
      chg_sent_open <= sent_cmd == CMD_ACT;
      chg_sent_bank <= sent_bank;
      chg_sent_row <= sent_row;
    end
  end

endmodule
