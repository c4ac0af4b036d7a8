// The sequencer takes descriptors from the request rings into a candidate window
// and picks one ACT, RD or PRE per cycle for the command port. Each entry
// registers its own ready bit a cycle ahead, so the pick only masks it by the bank
// picked in the cycle before and then selects by class and order. A line table
// counts the reads left of every line in flight and marks lines urgent.
module dfs_sequencer
  import dfs_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                 cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [TIME_BITS-1:0] now,
  input  logic [LINE_BITS-1:0] scan_line,
  input  logic [PLANES-1:0][3:0] credit,
  input  logic [PLANES-1:0]      epoch,

  input  logic                 line_start_valid,
  input  logic [1:0]           line_start_plane,
  input  logic [LINE_BITS-1:0] line_start_line,
  input  logic [TIME_BITS-1:0] line_start_deadline,
  input  logic [10:0]          line_start_bursts,
  input  logic                 line_start_epoch,
  output logic                 line_start_ready,

  input  logic                 ins_valid,
  input  logic [2:0]           ins_ring,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t                ins_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [RINGS-1:0]     ring_allow,

  output logic                 mc_cmd_valid,
  output logic [63:0]          mc_cmd_data,
  input  logic                 mc_cmd_ready,

  input  logic                 mc_evt_valid,
  input  logic [1:0]           mc_evt_kind,
  input  logic                 mc_evt_rank,
  input  logic [3:0]           mc_evt_bank,
  input  logic [ROW_BITS-1:0]  mc_evt_row,

  output logic                 cmd_transfer,
  output logic                 read_transfer,
  output logic                 missed_line
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int LINES = 16;
  localparam int LINE_PAIRS = LINES * (LINES - 1) / 2;

  // Position of the pair (first, second), first < second, in a triangular matrix
  function automatic int pair_of(input int first, input int second, input int size);
    return first * size - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Ports and tracker

  logic                evt_valid;
  logic [1:0]          evt_kind;
  logic [4:0]          evt_bank;
  logic [ROW_BITS-1:0] evt_row;

  dfs_evt_port u_evt_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .mc_evt_valid (mc_evt_valid),
    .mc_evt_kind  (mc_evt_kind),
    .mc_evt_rank  (mc_evt_rank),
    .mc_evt_bank  (mc_evt_bank),
    .mc_evt_row   (mc_evt_row),
    .evt_valid    (evt_valid),
    .evt_kind     (evt_kind),
    .evt_bank     (evt_bank),
    .evt_row      (evt_row)
  );

  logic                 push_valid;
  logic [63:0]          push_data;
  logic                 push_last;
  logic [2:0]           port_fill;
  logic                 port_urgent;
  logic                 port_refused;
  logic                 sent_valid;
  logic [1:0]           sent_cmd;
  logic [4:0]           sent_bank;
  logic [ROW_BITS-1:0]  sent_row;
  logic [TIME_BITS-1:0] sent_deadline;
  logic                 sent_last;

  dfs_cmd_port u_cmd_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_last     (push_last),
    .fill          (port_fill),
    .urgent_held   (port_urgent),
    .refused       (port_refused),
    .mc_cmd_valid  (mc_cmd_valid),
    .mc_cmd_data   (mc_cmd_data),
    .mc_cmd_ready  (mc_cmd_ready),
    .sent_valid    (sent_valid),
    .sent_cmd      (sent_cmd),
    .sent_bank     (sent_bank),
    .sent_row      (sent_row),
    .sent_deadline (sent_deadline),
    .sent_last     (sent_last)
  );

  logic                p_valid;
  logic [4:0]          p_bank;
  logic [BANKS-1:0]    rd_ready;
  logic [BANKS-1:0]    turn_ready;
  logic [4:0]          ins_bank;
  logic                look_open;
  logic                look_known;
  logic [ROW_BITS-1:0] look_row;
  logic                chg_evt_valid;
  logic [1:0]          chg_evt_kind;
  logic [4:0]          chg_evt_bank;
  logic [ROW_BITS-1:0] chg_evt_row;
  logic                chg_sent_valid;
  logic                chg_sent_open;
  logic [4:0]          chg_sent_bank;
  logic [ROW_BITS-1:0] chg_sent_row;

  dfs_bank_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .t_rcd          (cfg.t_rcd),
    .t_ras          (cfg.t_ras),
    .t_rp           (cfg.t_rp),
    .t_rc           (cfg.t_rc),
    .t_rfc_pb       (cfg.t_rfc_pb),
    .t_rfc_ab       (cfg.t_rfc_ab),
    .evt_valid      (evt_valid),
    .evt_kind       (evt_kind),
    .evt_bank       (evt_bank),
    .evt_row        (evt_row),
    .sent_valid     (sent_valid),
    .sent_cmd       (sent_cmd),
    .sent_bank      (sent_bank),
    .sent_row       (sent_row),
    .pick_valid     (p_valid),
    .pick_bank      (p_bank),
    .rd_ready       (rd_ready),
    .turn_ready     (turn_ready),
    .look_bank      (ins_bank),
    .look_open      (look_open),
    .look_known     (look_known),
    .look_row       (look_row),
    .chg_evt_valid  (chg_evt_valid),
    .chg_evt_kind   (chg_evt_kind),
    .chg_evt_bank   (chg_evt_bank),
    .chg_evt_row    (chg_evt_row),
    .chg_sent_valid (chg_sent_valid),
    .chg_sent_open  (chg_sent_open),
    .chg_sent_bank  (chg_sent_bank),
    .chg_sent_row   (chg_sent_row)
  );

  logic                ins_accept;
  logic                recent_valid;
  logic                recent_hit;
  logic                update_valid;
  logic [ROW_BITS-1:0] format_row;

  dfs_recent_rows u_recent (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stamp         (now[15:11]),
    .recent_cycles (cfg.recent_cycles),
    .lookup_valid  (ins_accept),
    .lookup_bank   (ins_bank),
    .lookup_row    (ins_desc.row),
    .result_valid  (recent_valid),
    .result_recent (recent_hit),
    .update_valid  (update_valid),
    .update_bank   (p_bank),
    .update_row    (format_row)
  );

  // ---------------------------------------------------------------------------
  // Line table

  logic [LINES-1:0]     slot_valid;
  logic [1:0]           slot_plane [LINES];
  logic [LINE_BITS-1:0] slot_line [LINES];
  logic [LINES-1:0]     slot_epoch;
  logic [TIME_BITS-1:0] slot_deadline [LINES];
  logic [10:0]          slot_left [LINES];
  logic [LINES-1:0]     slot_urgent;
  logic [LINES-1:0]     slot_credit;
  logic [LINE_PAIRS-1:0] first_earlier;
  logic [LINE_PAIRS-1:0] second_earlier;
  logic [LINES-1:0]     line_ahead [LINES];
  logic [LINE_PAIRS-1:0] first_older;
  logic [LINES-1:0]     line_before [LINES];

  // Deadline order of the lines. line_ahead[a][b] is set when a's deadline comes
  // strictly before b's. Planes often share line deadlines, and such lines are
  // ahead of neither.
  always_comb begin
    for (int a = 0; a < LINES; a++) begin
      for (int b = 0; b < LINES; b++) begin
        if (a < b) begin
          line_ahead[a][b] = first_earlier[pair_of(a, b, LINES)];
        end else if (a > b) begin
          line_ahead[a][b] = second_earlier[pair_of(b, a, LINES)];
        end else begin
          line_ahead[a][b] = 1'b0;
        end
      end
    end
  end

  // Start order of the lines. line_before[a][b] is set when a began before b.
  always_comb begin
    for (int a = 0; a < LINES; a++) begin
      for (int b = 0; b < LINES; b++) begin
        if (a < b) begin
          line_before[a][b] = first_older[pair_of(a, b, LINES)];
        end else if (a > b) begin
          line_before[a][b] = !first_older[pair_of(b, a, LINES)];
        end else begin
          line_before[a][b] = 1'b0;
        end
      end
    end
  end

  // Lines whose plane has restarted since they began
  logic [LINES-1:0] slot_stale;

  always_comb begin
    for (int s = 0; s < LINES; s++) begin
      slot_stale[s] = slot_valid[s] && slot_epoch[s] != epoch[slot_plane[s]];
    end
  end

  // New line
  logic [LINES-1:0] start_onehot;
  logic [3:0]       start_slot;
  logic             start_accept;
  logic [LINES-1:0] start_earlier;
  logic [LINES-1:0] start_later;

  assign start_onehot = ~slot_valid & (slot_valid + LINES'(1));
  assign start_accept = line_start_valid && line_start_epoch == epoch[line_start_plane]
                        && line_start_bursts != '0 && !(&slot_valid);

  always_comb begin
    start_slot = '0;
    for (int s = 0; s < LINES; s++) begin
      if (start_onehot[s]) begin
        start_slot = 4'(s);
      end
      start_earlier[s] = line_start_deadline - slot_deadline[s] >= 19'h40000;
      start_later[s] = slot_deadline[s] - line_start_deadline >= 19'h40000;
    end
  end

  // Urgency, one line a cycle in five stages. Stage A takes the line under test
  // and every line whose deadline is not later or that began before it, stage B
  // adds up their reads left in two halves and takes the line's slack and
  // credit, stage C adds the halves and takes the margin off the slack, stage D
  // turns reads into cycles, and stage E compares the two and sends the class
  // record. Lines that began earlier count because their descriptors can sit
  // ahead of the line's own in a ring even with a later deadline (a plane
  // enabled or restarted while others run ahead, or the same line's deadlines
  // a cycle apart across planes). For the same reason a line is also in
  // credit while a later-begun line with a deadline not later is urgent, so
  // that its entries, which may block that line in a ring, are served even
  // after a credit cut.
  logic [3:0]           eval_index;
  logic                 eval_a_valid;
  logic                 eval_a_inherit;
  logic                 eval_b_inherit;
  logic                 eval_c_inherit;
  logic                 eval_d_inherit;
  logic [3:0]           eval_a_slot;
  logic [LINES-1:0]     eval_a_mask;
  logic [1:0]           eval_a_plane;
  logic [LINE_BITS-1:0] eval_a_line;
  logic [TIME_BITS-1:0] eval_a_deadline;
  logic                 eval_b_valid;
  logic [3:0]           eval_b_slot;
  logic [13:0]          eval_b_low;
  logic [13:0]          eval_b_high;
  logic [TIME_BITS-1:0] eval_b_slack;
  logic                 eval_b_credit;
  logic                 eval_c_valid;
  logic [3:0]           eval_c_slot;
  logic [14:0]          eval_c_reads;
  logic [20:0]          eval_c_spare;
  logic                 eval_c_credit;
  logic                 eval_d_valid;
  logic [3:0]           eval_d_slot;
  logic [19:0]          eval_d_budget;
  logic [20:0]          eval_d_spare;
  logic                 eval_d_credit;
  logic                 class_valid;
  logic [3:0]           class_slot;
  logic                 class_urgent;
  logic                 class_credit;

  logic [13:0]          eval_low;
  logic [13:0]          eval_high;
  logic [LINE_BITS-1:0] eval_distance;
  logic [19:0]          eval_budget;
  logic                 eval_urgent;

  always_comb begin
    eval_low = '0;
    eval_high = '0;
    for (int s = 0; s < LINES / 2; s++) begin
      if (eval_a_mask[s]) begin
        eval_low = eval_low + 14'(slot_left[s]);
      end
      if (eval_a_mask[s + LINES / 2]) begin
        eval_high = eval_high + 14'(slot_left[s + LINES / 2]);
      end
    end
  end

  assign eval_distance = eval_a_line >= scan_line ? eval_a_line - scan_line
                                                  : eval_a_line + cfg.total_lines - scan_line;
  assign eval_budget = 20'(cfg.read_interval) * 20'(eval_c_reads);
  assign eval_urgent = eval_d_spare[20] || eval_d_spare[19:0] <= eval_d_budget;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_index <= '0;
      eval_a_valid <= 1'b0;
      eval_a_inherit <= 1'b0;
      eval_b_inherit <= 1'b0;
      eval_c_inherit <= 1'b0;
      eval_d_inherit <= 1'b0;
      eval_a_slot <= '0;
      eval_a_mask <= '0;
      eval_a_plane <= '0;
      eval_a_line <= '0;
      eval_a_deadline <= '0;
      eval_b_valid <= 1'b0;
      eval_b_slot <= '0;
      eval_b_low <= '0;
      eval_b_high <= '0;
      eval_b_slack <= '0;
      eval_b_credit <= 1'b0;
      eval_c_valid <= 1'b0;
      eval_c_slot <= '0;
      eval_c_reads <= '0;
      eval_c_spare <= '0;
      eval_c_credit <= 1'b0;
      eval_d_valid <= 1'b0;
      eval_d_slot <= '0;
      eval_d_budget <= '0;
      eval_d_spare <= '0;
      eval_d_credit <= 1'b0;
      class_valid <= 1'b0;
      class_slot <= '0;
      class_urgent <= 1'b0;
      class_credit <= 1'b0;
    end else begin
      eval_index <= eval_index + 4'd1;

      eval_a_valid <= slot_valid[eval_index];
      eval_a_slot <= eval_index;
      for (int s = 0; s < LINES; s++) begin
        eval_a_mask[s] <= slot_valid[s] && (!line_ahead[eval_index][s] || line_before[s][eval_index]);
      end
      eval_a_inherit <= |(slot_valid & slot_urgent & line_before[eval_index] & ~line_ahead[eval_index]);
      eval_a_plane <= slot_plane[eval_index];
      eval_a_line <= slot_line[eval_index];
      eval_a_deadline <= slot_deadline[eval_index];

      // A line that begins in the slot under test drops the old line's result
      eval_b_valid <= eval_a_valid && !(start_accept && start_slot == eval_a_slot);
      eval_b_slot <= eval_a_slot;
      eval_b_inherit <= eval_a_inherit;
      eval_b_low <= eval_low;
      eval_b_high <= eval_high;
      eval_b_slack <= eval_a_deadline - now;
      eval_b_credit <= eval_distance <= 12'(credit[eval_a_plane]);

      eval_c_valid <= eval_b_valid && !(start_accept && start_slot == eval_b_slot);
      eval_c_slot <= eval_b_slot;
      eval_c_inherit <= eval_b_inherit;
      eval_c_reads <= 15'(eval_b_low) + 15'(eval_b_high);
      eval_c_spare <= {{2{eval_b_slack[TIME_BITS-1]}}, eval_b_slack} - 21'(cfg.urgent_margin);
      eval_c_credit <= eval_b_credit;

      eval_d_valid <= eval_c_valid && !(start_accept && start_slot == eval_c_slot);
      eval_d_slot <= eval_c_slot;
      eval_d_inherit <= eval_c_inherit;
      eval_d_budget <= eval_budget;
      eval_d_spare <= eval_c_spare;
      eval_d_credit <= eval_c_credit;

      class_valid <= eval_d_valid && !(start_accept && start_slot == eval_d_slot);
      class_slot <= eval_d_slot;
      class_urgent <= eval_urgent;
      class_credit <= eval_d_credit || eval_d_inherit;
    end
  end

  // Pick register. It holds the grant alone, and the command is formatted from
  // the entry in the next cycle and pushed to the port.
  logic [DEPTH-1:0] p_grant;
  logic [1:0]       p_cmd;
  logic             p_urgent;
  logic [3:0]       p_slot;
  logic             fire;
  logic             fire_read;

  assign fire = p_valid;
  assign fire_read = fire && p_cmd == CMD_RD;

  // A line ends at its last RD, or at a restart of its plane unless the pick
  // register formats a command of it in this cycle
  logic [LINES-1:0] slot_done;
  logic [LINES-1:0] slot_dropped;

  always_comb begin
    for (int s = 0; s < LINES; s++) begin
      slot_done[s] = fire_read && p_slot == 4'(s) && slot_left[s] == 11'd1;
      slot_dropped[s] = slot_stale[s] && !(p_valid && p_slot == 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LINES; s++) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_left[s] <= '0;
        slot_urgent[s] <= 1'b0;
        slot_credit[s] <= 1'b0;
      end else if (start_accept && start_onehot[s]) begin
        slot_valid[s] <= 1'b1;
        slot_left[s] <= line_start_bursts;
        slot_urgent[s] <= 1'b0;
        slot_credit[s] <= 1'b1;
      end else begin
        slot_valid[s] <= slot_valid[s] && !slot_done[s] && !slot_dropped[s];
        if (fire_read && p_slot == 4'(s)) begin
          slot_left[s] <= slot_left[s] - 11'd1;
        end
        if (class_valid && class_slot == 4'(s)) begin
          slot_urgent[s] <= class_urgent;
          slot_credit[s] <= class_credit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < LINES; a++) begin
      for (int b = a + 1; b < LINES; b++) begin
        if (!rst_n) begin
          first_earlier[pair_of(a, b, LINES)] <= 1'b0;
          second_earlier[pair_of(a, b, LINES)] <= 1'b0;
          first_older[pair_of(a, b, LINES)] <= 1'b0;
        end else if (start_accept && start_onehot[a]) begin
          first_earlier[pair_of(a, b, LINES)] <= start_earlier[b];
          second_earlier[pair_of(a, b, LINES)] <= start_later[b];
          first_older[pair_of(a, b, LINES)] <= 1'b0;
        end else if (start_accept && start_onehot[b]) begin
          first_earlier[pair_of(a, b, LINES)] <= start_later[a];
          second_earlier[pair_of(a, b, LINES)] <= start_earlier[a];
          first_older[pair_of(a, b, LINES)] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < LINES; s++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = (start_accept && start_onehot[s]) || !rst_n;

    dfs_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [1:0]           plane_q;
    logic [LINE_BITS-1:0] line_q;
    logic                 epoch_q;
    logic [TIME_BITS-1:0] deadline_q;

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        plane_q <= '0;
        line_q <= '0;
        epoch_q <= 1'b0;
        deadline_q <= '0;
      end else begin
        plane_q <= line_start_plane;
        line_q <= line_start_line;
        epoch_q <= line_start_epoch;
        deadline_q <= line_start_deadline;
      end
    end

    assign slot_plane[s] = plane_q;
    assign slot_line[s] = line_q;
    assign slot_epoch[s] = epoch_q;
    assign slot_deadline[s] = deadline_q;
  end

  // ---------------------------------------------------------------------------
  // Window insertion

  logic [DEPTH-1:0]    entry_valid;
  logic [4:0]          entry_bank [DEPTH];
  logic [ROW_BITS-1:0] entry_row [DEPTH];
  logic [3:0]          entry_slot [DEPTH];
  logic [4:0]          entry_column [DEPTH];
  logic [5:0]          entry_count [DEPTH];
  logic [DEPTH-1:0]    entry_open;
  logic [DEPTH-1:0]    entry_hit;
  logic [DEPTH-1:0]    entry_recent;
  logic [DEPTH-1:0]    entry_urgent;
  logic [DEPTH-1:0]    entry_credit;
  logic [PAIRS-1:0]    entry_before;

  logic [LINES-1:0]    ins_match;
  logic [3:0]          ins_slot;
  logic [DEPTH-1:0]    ins_onehot;
  logic [DEPTH-1:0]    ins_target;
  logic                ins_hit;
  logic                ins_urgent;
  logic                ins_credit;
  logic [LINES-1:0]    ins_line_ahead;
  logic [DEPTH-1:0]    ins_before;

  assign ins_bank = {ins_ring, ins_desc.bank};

  always_comb begin
    ins_slot = '0;
    for (int s = 0; s < LINES; s++) begin
      ins_match[s] = slot_valid[s] && slot_plane[s] == ins_desc.plane
                     && slot_line[s] == ins_desc.line && slot_epoch[s] == ins_desc.epoch;
      if (ins_match[s]) begin
        ins_slot = 4'(s);
      end
    end
  end

  // A descriptor of an old epoch, or of no line in flight, is dropped here
  assign ins_accept = ins_valid && ins_desc.epoch == epoch[ins_desc.plane]
                      && |ins_match && ins_desc.count != '0;

  // Fields and order are written into the free entry for every arrival, and
  // the entry only becomes valid if the descriptor is accepted
  assign ins_onehot = ~entry_valid & (entry_valid + DEPTH'(1));
  assign ins_target = ins_onehot & {DEPTH{ins_valid}};

  // The tracker's state of this cycle is what the ready bits of the next cycle show
  assign ins_hit = look_open && look_known && look_row == ins_desc.row;

  // Class of the line, or the class record that updates it now
  logic [LINES-1:0] class_onehot;

  always_comb begin
    for (int s = 0; s < LINES; s++) begin
      class_onehot[s] = class_valid && class_slot == 4'(s);
    end
  end

  assign ins_urgent = |(ins_match & class_onehot) ? class_urgent : |(ins_match & slot_urgent);
  assign ins_credit = |(ins_match & class_onehot) ? class_credit : |(ins_match & slot_credit);

  // The new entry goes before every entry of a later line
  always_comb begin
    ins_line_ahead = '0;
    for (int s = 0; s < LINES; s++) begin
      ins_line_ahead = ins_line_ahead | (ins_match[s] ? line_ahead[s] : '0);
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      ins_before[j] = ins_line_ahead[entry_slot[j]];
    end
  end

  // Recent-row answer, two cycles after the lookup
  logic [ENTRY_BITS-1:0] ins_index;
  logic [ENTRY_BITS-1:0] lookup_index_a;
  logic [ENTRY_BITS-1:0] lookup_index_b;

  always_comb begin
    ins_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (ins_onehot[i]) begin
        ins_index = ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_index_a <= '0;
      lookup_index_b <= '0;
    end else begin
      lookup_index_a <= ins_index;
      lookup_index_b <= lookup_index_a;
    end
  end

  // ---------------------------------------------------------------------------
  // Window entries

  // The bank of the command in the pick register. It is pending in the tracker
  // from the next cycle on, and until then no entry of that bank may be picked.
  logic [4:0]       p_bank_of;
  logic [DEPTH-1:0] same_bank;

  always_comb begin
    p_bank_of = '0;
    for (int i = 0; i < DEPTH; i++) begin
      p_bank_of = p_bank_of | (p_grant[i] ? entry_bank[i] : 5'd0);
    end
    for (int i = 0; i < DEPTH; i++) begin
      same_bank[i] = p_valid && entry_bank[i] == p_bank_of;
    end
  end

  assign p_bank = p_bank_of;

  logic [DEPTH-1:0] fire_entry;
  logic [DEPTH-1:0] retire;
  logic [DEPTH-1:0] dropped;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] open_next;
  logic [DEPTH-1:0] hit_next;
  logic [DEPTH-1:0] recent_next;
  logic [DEPTH-1:0] urgent_next;
  logic [DEPTH-1:0] credit_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      fire_entry[i] = fire_read && p_grant[i];
      retire[i] = fire_entry[i] && entry_count[i] == 6'd1;
      dropped[i] = slot_stale[entry_slot[i]] && !p_grant[i];

      valid_next[i] = entry_valid[i] && !retire[i] && !dropped[i];

      // Bank state, the event first and our transfer over it
      open_next[i] = entry_open[i];
      hit_next[i] = entry_hit[i];
      if (chg_sent_valid && entry_bank[i] == chg_sent_bank) begin
        open_next[i] = chg_sent_open;
        hit_next[i] = chg_sent_open && entry_row[i] == chg_sent_row;
      end else if (chg_evt_valid && chg_evt_kind == EVT_REFRESH_ALL) begin
        if (entry_bank[i][4] == chg_evt_bank[4]) begin
          open_next[i] = 1'b0;
          hit_next[i] = 1'b0;
        end
      end else if (chg_evt_valid && entry_bank[i] == chg_evt_bank) begin
        open_next[i] = chg_evt_kind == EVT_OPEN;
        hit_next[i] = chg_evt_kind == EVT_OPEN && entry_row[i] == chg_evt_row;
      end

      urgent_next[i] = entry_urgent[i];
      credit_next[i] = entry_credit[i];
      if (class_valid && class_slot == entry_slot[i]) begin
        urgent_next[i] = class_urgent;
        credit_next[i] = class_credit;
      end

      recent_next[i] = entry_recent[i] || (recent_valid && recent_hit && lookup_index_b == ENTRY_BITS'(i));
    end
  end

  // Ready for the next cycle. The tracker's bits are selected here, by the
  // entry's bank and its next bank state, and registered with the entry, so the
  // pick only masks them. Best effort may only activate a closed bank.
  logic             room_next;
  logic             ins_ready;
  logic             ins_allowed;
  logic [DEPTH-1:0] ready_next;
  logic [DEPTH-1:0] entry_ready;

  // Lines that are not urgent are held back in two cases, both only when the
  // controller is slower than the pick, so a controller that keeps up never
  // sees them. With three or more commands in the port they may only send an
  // ACT. Otherwise a full port of later lines' hits starves every ACT, a ring's
  // quota fills with entries waiting for one, and an earlier line's descriptor
  // behind them never reaches the window. Their PRE waits as well, because it
  // would close a row whose held hits are still to be read.
  //
  // Once the controller has refused a command while a line is urgent, they also
  // send no RD while an urgent command is ready, picked or in the port. A line's
  // last entry often has all its reads on one bank, which takes one command
  // between pick and transfer, so each later RD let into the port meanwhile
  // costs the urgent line one of the controller's read slots.
  logic port_backed;
  logic urgent_waiting;
  logic urgent_under_way;
  logic read_throttle;
  logic read_hold;

  assign port_backed = port_fill >= 3'd3;
  assign urgent_waiting = |(entry_valid & entry_urgent);
  assign urgent_under_way = |(entry_ready & entry_urgent) || (p_valid && p_urgent) || port_urgent;
  assign read_hold = read_throttle && urgent_under_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_throttle <= 1'b0;
    end else begin
      read_throttle <= urgent_waiting && (read_throttle || port_refused);
    end
  end

  assign ins_ready = ins_hit ? rd_ready[ins_bank] : turn_ready[ins_bank];
  assign ins_allowed = (ins_urgent || ins_credit || !look_open)
                       && !(!ins_urgent && ((read_hold && ins_hit) || (port_backed && look_open)));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (ins_target[i]) begin
        ready_next[i] = room_next && ins_accept && ins_allowed && ins_ready
                        && !(p_valid && ins_bank == p_bank_of);
      end else begin
        ready_next[i] = room_next && valid_next[i] && !same_bank[i]
                        && (urgent_next[i] || credit_next[i] || (!open_next[i] && !recent_next[i]))
                        && !(!urgent_next[i] && ((read_hold && hit_next[i]) || (port_backed && open_next[i])))
                        && (hit_next[i] ? rd_ready[entry_bank[i]] : turn_ready[entry_bank[i]]);
      end
    end
  end

  // Command and class as they were in the cycle before, for the pick register
  logic [1:0]       cmd_last [DEPTH];
  logic [DEPTH-1:0] urgent_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_open[i] <= 1'b0;
        entry_hit[i] <= 1'b0;
        entry_recent[i] <= 1'b0;
        entry_urgent[i] <= 1'b0;
        entry_credit[i] <= 1'b0;
        entry_ready[i] <= 1'b0;
        cmd_last[i] <= '0;
        urgent_last[i] <= 1'b0;
      end else begin
        if (ins_target[i]) begin
          entry_valid[i] <= ins_accept;
          entry_open[i] <= look_open;
          entry_hit[i] <= ins_hit;
          entry_recent[i] <= 1'b0;
          entry_urgent[i] <= ins_urgent;
          entry_credit[i] <= ins_credit;
        end else begin
          entry_valid[i] <= valid_next[i];
          entry_open[i] <= open_next[i];
          entry_hit[i] <= hit_next[i];
          entry_recent[i] <= recent_next[i];
          entry_urgent[i] <= urgent_next[i];
          entry_credit[i] <= credit_next[i];
        end
        entry_ready[i] <= ready_next[i];
        if (entry_hit[i]) begin
          cmd_last[i] <= CMD_RD;
        end else if (entry_open[i]) begin
          cmd_last[i] <= CMD_PRE;
        end else begin
          cmd_last[i] <= CMD_ACT;
        end
        urgent_last[i] <= entry_urgent[i];
      end
    end
  end

  // Order at equal class, earlier deadline first and then older entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (!rst_n) begin
          entry_before[pair_of(i, j, DEPTH)] <= 1'b0;
        end else if (ins_target[i]) begin
          entry_before[pair_of(i, j, DEPTH)] <= ins_before[j];
        end else if (ins_target[j]) begin
          entry_before[pair_of(i, j, DEPTH)] <= !ins_before[i];
        end
      end
    end
  end

  // Descriptor fields, two gated groups per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic place_load;
    logic place_clk;
    logic burst_load;
    logic burst_clk;

    assign place_load = ins_target[i] || !rst_n;
    assign burst_load = ins_target[i] || fire_entry[i] || !rst_n;

    dfs_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (place_load),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    dfs_clock_gate u_burst_gate (
      .clk       (clk),
      .enable    (burst_load),
      .scan_en   (scan_en),
      .gated_clk (burst_clk)
    );

    logic [4:0]          bank_q;
    logic [ROW_BITS-1:0] row_q;
    logic [3:0]          slot_q;
    logic [4:0]          column_q;
    logic [5:0]          count_q;

    always_ff @(posedge place_clk) begin
      if (!rst_n) begin
        bank_q <= '0;
        row_q <= '0;
        slot_q <= '0;
      end else begin
        bank_q <= ins_bank;
        row_q <= ins_desc.row;
        slot_q <= ins_slot;
      end
    end

    always_ff @(posedge burst_clk) begin
      if (!rst_n) begin
        column_q <= '0;
        count_q <= '0;
      end else if (ins_target[i]) begin
        column_q <= ins_desc.column;
        count_q <= ins_desc.count;
      end else begin
        column_q <= column_q + 5'd1;
        count_q <= count_q - 6'd1;
      end
    end

    assign entry_bank[i] = bank_q;
    assign entry_row[i] = row_q;
    assign entry_slot[i] = slot_q;
    assign entry_column[i] = column_q;
    assign entry_count[i] = count_q;
  end

  // ---------------------------------------------------------------------------
  // Pick

  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] grant;
  logic [3:0]       level [DEPTH];

  // Class levels as thermometer codes: urgent hit, urgent, in-credit hit, in-credit.
  // Best effort is level zero.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      level[i][3] = entry_urgent[i] && entry_hit[i];
      level[i][2] = entry_urgent[i];
      level[i][1] = entry_urgent[i] || (entry_credit[i] && entry_hit[i]);
      level[i][0] = entry_urgent[i] || entry_credit[i];
    end
  end

  // Entry j beats entry i by level, then by order
  logic [DEPTH-1:0] beats [DEPTH];

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (i == j) begin
          beats[j][i] = 1'b0;
        end else if (j < i) begin
          beats[j][i] = |(level[j] & ~level[i])
                        || (!(|(level[i] & ~level[j])) && entry_before[pair_of(j, i, DEPTH)]);
        end else begin
          beats[j][i] = |(level[j] & ~level[i])
                        || (!(|(level[i] & ~level[j])) && !entry_before[pair_of(i, j, DEPTH)]);
        end
      end
    end
  end

  // The loop of one cycle: pick register, its bank, the mask, the grant, and
  // back into the pick register
  assign eligible = entry_ready & ~same_bank;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        beaten = beaten || (eligible[j] && beats[j][i]);
      end
      grant[i] = eligible[i] && !beaten;
    end
  end

  // We pick only when the port can take the command two cycles on, even if it
  // stops now. A pick is assumed for this cycle whenever room was given,
  // because the grant comes too late to be counted.
  logic room;

  assign room_next = 3'(p_valid) + port_fill + 3'(room) <= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= room_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_grant <= '0;
    end else begin
      p_grant <= grant;
    end
  end

  always_comb begin
    p_cmd = '0;
    p_urgent = 1'b0;
    p_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      p_cmd = p_cmd | (p_grant[i] ? cmd_last[i] : 2'd0);
      p_urgent = p_urgent | (p_grant[i] && urgent_last[i]);
      p_slot = p_slot | (p_grant[i] ? entry_slot[i] : 4'd0);
    end
  end

  assign p_valid = |p_grant;

  // ---------------------------------------------------------------------------
  // Format and push

  logic [4:0] format_column;

  always_comb begin
    format_row = '0;
    format_column = '0;
    for (int i = 0; i < DEPTH; i++) begin
      format_row = format_row | (p_grant[i] ? entry_row[i] : '0);
      format_column = format_column | (p_grant[i] ? entry_column[i] : '0);
    end
  end

  assign push_valid = fire;
  assign push_data = {p_cmd, p_bank, format_row, format_column, slot_plane[p_slot],
                      slot_line[p_slot], slot_deadline[p_slot], p_urgent, slot_epoch[p_slot]};
  assign push_last = p_cmd == CMD_RD && slot_left[p_slot] == 11'd1;
  assign update_valid = fire && p_cmd == CMD_ACT;

  // ---------------------------------------------------------------------------
  // Flow control towards the rings and the generator

  // Entry counts are registered, so they lag by a cycle. The descriptors that
  // arrived in the last cycle and in this one are added, and one more for a ring
  // popped in this cycle.
  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS-1:0] ring_count [RINGS];
  logic                  arrived;
  logic [2:0]            arrived_ring;
  logic [4:0]            free_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
      for (int r = 0; r < RINGS; r++) begin
        ring_count[r] <= '0;
      end
      arrived <= 1'b0;
      arrived_ring <= '0;
    end else begin
      free_count <= COUNT_BITS'($countones(~entry_valid));
      for (int r = 0; r < RINGS; r++) begin
        logic [DEPTH-1:0] of_ring;
        for (int i = 0; i < DEPTH; i++) begin
          of_ring[i] = entry_valid[i] && entry_bank[i][4:2] == 3'(r);
        end
        ring_count[r] <= COUNT_BITS'($countones(of_ring));
      end
      arrived <= ins_valid;
      arrived_ring <= ins_ring;
    end
  end

  always_comb begin
    free_slots = '0;
    for (int s = 0; s < LINES; s++) begin
      free_slots = free_slots + 5'(!slot_valid[s]);
    end
  end

  logic space;

  assign space = 8'(free_count) >= 8'd1 + 8'(arrived) + 8'(ins_valid) + 8'(|ring_allow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_allow <= '0;
      line_start_ready <= 1'b0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        ring_allow[r] <= space
                         && 8'(ring_count[r]) + 8'(arrived && arrived_ring == 3'(r))
                            + 8'(ins_valid && ins_ring == 3'(r)) + 8'(ring_allow[r])
                            < cfg.window_quota;
      end
      line_start_ready <= free_slots >= 5'd1 + 5'(line_start_valid) + 5'(line_start_ready);
    end
  end

  // ---------------------------------------------------------------------------
  // Counter pulses

  // The transfer happened in the cycle before the one it is reported in
  logic [TIME_BITS-1:0] lateness;

  assign lateness = now - sent_deadline - 19'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_transfer <= 1'b0;
      read_transfer <= 1'b0;
      missed_line <= 1'b0;
    end else begin
      cmd_transfer <= sent_valid;
      read_transfer <= sent_valid && sent_cmd == CMD_RD;
      missed_line <= sent_valid && sent_cmd == CMD_RD && sent_last && !lateness[TIME_BITS-1];
    end
  end

endmodule
