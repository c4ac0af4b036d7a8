// Unit test of the latency from a ring head pop to mc_cmd_valid without contention
`timescale 1ns/1ps

module ring_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dfs_pkg::*;

  localparam int  WINDOW_DEPTH = 32;
  localparam int  LIMIT = 4;
  localparam int  TRACE_CYCLES = 40;
  localparam real HALF_NS = 0.5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // Registers at their reset values
  function automatic cfg_t reset_cfg();
    cfg_t value;
    value = '0;
    value.t_rcd = 7'd17;
    value.t_ras = 7'd38;
    value.t_rp = 7'd17;
    value.t_rc = 7'd55;
    value.t_rfc_pb = 8'd126;
    value.t_rfc_ab = 8'd252;
    value.urgent_margin = 16'd384;
    value.read_interval = 4'd5;
    value.window_quota = 8'd5;
    value.recent_cycles = 16'h0800;
    value.credit_total = 4'd8;
    value.rebalance_threshold = 8'd16;
    value.pixel_ratio = 16'h0184;
    value.line_period = 16'd6666;
    value.active_lines = 12'd2160;
    value.total_lines = 12'd2250;
    value.guard = 16'h0040;
    return value;
  endfunction

  cfg_t cfg;

  assign cfg = reset_cfg();

  // Front end as the sequencer sees it, without a display
  localparam logic [LINE_BITS-1:0] SCAN_LINE = 12'd100;

  logic [TIME_BITS-1:0]          now;
  logic [PLANES-1:0][3:0]        credit;
  logic [PLANES-1:0]             epoch;

  assign credit = {PLANES{4'd2}};
  assign epoch = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 19'd1;
    end
  end

  logic                 wr_valid = 1'b0;
  logic [2:0]           wr_ring = '0;
  desc_t                wr_desc = '0;
  logic                 line_start_valid = 1'b0;
  logic [1:0]           line_start_plane = '0;
  logic [LINE_BITS-1:0] line_start_line = '0;
  logic [TIME_BITS-1:0] line_start_deadline = '0;
  logic [10:0]          line_start_bursts = '0;
  logic                 line_start_epoch = 1'b0;
  logic                 line_start_ready;

  // Controller, always ready
  logic                mc_cmd_valid;
  logic [63:0]         mc_cmd_data;
  logic                mc_cmd_ready = 1'b1;
  logic                mc_evt_valid = 1'b0;
  logic [1:0]          mc_evt_kind = '0;
  logic                mc_evt_rank = 1'b0;
  logic [3:0]          mc_evt_bank = '0;
  logic [ROW_BITS-1:0] mc_evt_row = '0;

  logic [RINGS-1:0] ring_allow;
  logic [RINGS-1:0] ring_full;
  logic [3:0]       stale_clear;
  logic             ins_valid;
  logic [2:0]       ins_ring;
  desc_t            ins_desc;
  logic             cmd_transfer;
  logic             read_transfer;
  logic             missed_line;

  dfs_request_ring u_ring (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .epoch       (epoch),
    .wr_valid    (wr_valid),
    .wr_ring     (wr_ring),
    .wr_desc     (wr_desc),
    .ring_allow  (ring_allow),
    .ring_full   (ring_full),
    .stale_clear (stale_clear),
    .ins_valid   (ins_valid),
    .ins_ring    (ins_ring),
    .ins_desc    (ins_desc)
  );

  dfs_sequencer #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg                 (cfg),
    .now                 (now),
    .scan_line           (SCAN_LINE),
    .credit              (credit),
    .epoch               (epoch),
    .line_start_valid    (line_start_valid),
    .line_start_plane    (line_start_plane),
    .line_start_line     (line_start_line),
    .line_start_deadline (line_start_deadline),
    .line_start_bursts   (line_start_bursts),
    .line_start_epoch    (line_start_epoch),
    .line_start_ready    (line_start_ready),
    .ins_valid           (ins_valid),
    .ins_ring            (ins_ring),
    .ins_desc            (ins_desc),
    .ring_allow          (ring_allow),
    .mc_cmd_valid        (mc_cmd_valid),
    .mc_cmd_data         (mc_cmd_data),
    .mc_cmd_ready        (mc_cmd_ready),
    .mc_evt_valid        (mc_evt_valid),
    .mc_evt_kind         (mc_evt_kind),
    .mc_evt_rank         (mc_evt_rank),
    .mc_evt_bank         (mc_evt_bank),
    .mc_evt_row          (mc_evt_row),
    .cmd_transfer        (cmd_transfer),
    .read_transfer       (read_transfer),
    .missed_line         (missed_line)
  );

  // Cycle c runs from rising edge c to edge c+1. Inputs change and outputs
  // are sampled at the falling edge inside the cycle. In Verilator a clock
  // gate whose enable follows an input that changes at the rising edge misses
  // that edge, and a line-table slot then turns valid without its fields.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;
  int late = 0;

  function automatic void fail(input string name, input string what);
    errors++;
    $display("ERROR: %s, cycle %0d: %s", name, cycle, what);
  endfunction

  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic send_event(input logic [1:0] kind, input logic [4:0] bank, input logic [ROW_BITS-1:0] row);
    @(negedge clk);
    mc_evt_valid = 1'b1;
    mc_evt_kind = kind;
    mc_evt_rank = bank[4];
    mc_evt_bank = bank[3:0];
    mc_evt_row = row;
    @(negedge clk);
    mc_evt_valid = 1'b0;
  endtask

  task automatic start_line(input logic [1:0] plane, input logic [LINE_BITS-1:0] line,
                            input logic [TIME_BITS-1:0] deadline, input logic [10:0] bursts);
    @(negedge clk);
    while (line_start_ready !== 1'b1) begin
      @(negedge clk);
    end
    line_start_valid = 1'b1;
    line_start_plane = plane;
    line_start_line = line;
    line_start_deadline = deadline;
    line_start_bursts = bursts;
    line_start_epoch = 1'b0;
    @(negedge clk);
    line_start_valid = 1'b0;
  endtask

  // Cases
  localparam int KIND_READ = 0;
  localparam int KIND_ACTIVATE = 1;
  localparam int KIND_PRECHARGE = 2;

  localparam logic [ROW_BITS-1:0] ROW = 17'h0_1A2C;
  localparam logic [5:0]          COUNT = 6'd2;
  localparam logic [4:0]          COLUMN = 5'd12;

  string kind_name [3] = '{"read", "activate", "precharge"};
  logic [1:0] kind_command [3] = '{CMD_RD, CMD_ACT, CMD_PRE};

  // One descriptor into an idle block with its bank in the state that makes
  // its first command the wanted one
  task automatic run_case(input int kind, input bit urgent, input logic [4:0] bank);
    string                name;
    string                label;
    string                bank_text;
    desc_t                desc;
    logic [LINE_BITS-1:0] line;
    logic [TIME_BITS-1:0] deadline;
    logic [1:0]           plane;
    int                   pop;
    int                   insert;
    int                   pick;
    int                   push;
    int                   offer;
    int                   latency;
    logic [63:0]          offered;

    name = {kind_name[kind], ", in credit"};
    if (urgent) begin
      name = {kind_name[kind], ", urgent"};
    end
    plane = 2'(bank[1:0]);
    line = SCAN_LINE + 12'd1;

    reset_block();

    // Bank state by events, then every bank timer runs out (tRC from the
    // reset is the longest)
    case (kind)
      KIND_READ: send_event(EVT_OPEN, bank, ROW);
      KIND_ACTIVATE: send_event(EVT_CLOSE, bank, '0);
      default: send_event(EVT_OPEN, bank, ROW ^ 17'h0_0100);
    endcase

    // A far deadline leaves the line in credit, a near one makes it urgent
    deadline = now + (urgent ? 19'd100 : 19'd100000);
    start_line(plane, line, deadline, 11'(COUNT));
    repeat (80) @(negedge clk);

    // Idle block, timers out and the line's class as meant
    @(negedge clk);
    if (u_sequencer.entry_valid != '0 || u_sequencer.p_valid !== 1'b0
        || u_sequencer.port_fill != 3'd0 || mc_cmd_valid !== 1'b0 || ins_valid !== 1'b0) begin
      fail(name, "block not idle before the descriptor");
    end
    if (u_sequencer.u_tracker.rcd_count[bank] != '0 || u_sequencer.u_tracker.ras_count[bank] != '0
        || u_sequencer.u_tracker.rp_count[bank] != '0 || u_sequencer.u_tracker.rc_count[bank] != '0
        || u_sequencer.u_tracker.rfc_count[bank] != '0 || u_sequencer.u_tracker.pending[bank] !== 1'b0) begin
      fail(name, $sformatf("timers of bank %0d not expired", bank));
    end
    if (u_sequencer.u_tracker.bank_known[bank] !== 1'b1
        || u_sequencer.u_tracker.bank_open[bank] !== (kind != KIND_ACTIVATE)) begin
      fail(name, $sformatf("bank %0d not in the state that the case needs", bank));
    end
    if (u_sequencer.slot_valid != 16'h0001 || u_sequencer.slot_urgent[0] !== urgent
        || u_sequencer.slot_credit[0] !== 1'b1) begin
      fail(name, "line not in the line table with the class that the case needs");
    end
    if (ring_allow[bank[4:2]] !== 1'b1) begin
      fail(name, $sformatf("ring %0d not allowed", bank[4:2]));
    end

    desc = '0;
    desc.row = ROW;
    desc.bank = bank[1:0];
    desc.column = COLUMN;
    desc.count = COUNT;
    desc.plane = plane;
    desc.line = line;
    desc.epoch = 1'b0;
    desc.deadline = deadline;

    @(negedge clk);
    wr_valid = 1'b1;
    wr_ring = bank[4:2];
    wr_desc = desc;
    @(negedge clk);
    wr_valid = 1'b0;

    // Trace from the write to the first offer
    pop = -1;
    insert = -1;
    pick = -1;
    push = -1;
    offer = -1;
    offered = '0;
    for (int step = 0; step < TRACE_CYCLES && offer < 0; step++) begin
      @(negedge clk);
      if (pop < 0 && u_ring.grant != '0) begin
        pop = cycle;
        if (u_ring.grant != 8'(1) << bank[4:2]) begin
          fail(name, $sformatf("rings %b popped, only ring %0d holds a descriptor", u_ring.grant, bank[4:2]));
        end
      end
      if (insert < 0 && ins_valid === 1'b1) begin
        insert = cycle;
      end
      if (pick < 0 && u_sequencer.grant != '0) begin
        pick = cycle;
      end
      if (push < 0 && u_sequencer.push_valid === 1'b1) begin
        push = cycle;
      end
      if (mc_cmd_valid === 1'b1) begin
        offer = cycle;
        offered = mc_cmd_data;
      end

      // Nothing else in the window or the port
      if ($countones(u_sequencer.entry_valid) > 1) begin
        fail(name, $sformatf("window holds %0d entries", $countones(u_sequencer.entry_valid)));
      end
      if (u_sequencer.port_fill > 3'd1 || (u_sequencer.port_fill != 3'd0 && push < 0)) begin
        fail(name, $sformatf("port holds %0d commands", u_sequencer.port_fill));
      end
      if (mc_evt_valid !== 1'b0 || mc_cmd_ready !== 1'b1) begin
        fail(name, "controller not idle and ready");
      end
    end

    if (pop < 0) begin
      fail(name, $sformatf("no ring head popped within %0d cycles of the write", TRACE_CYCLES));
      return;
    end
    if (offer < 0) begin
      fail(name, $sformatf("mc_cmd_valid not high within %0d cycles of the write", TRACE_CYCLES));
      return;
    end

    // The offered command belongs to the descriptor
    if (offered[63:62] != kind_command[kind] || offered[61:57] != bank || offered[56:40] != ROW
        || offered[39:35] != COLUMN || offered[34:33] != plane || offered[32:21] != line
        || offered[20:2] != deadline || offered[1] != urgent || offered[0] != 1'b0) begin
      fail(name, $sformatf("offered 0x%016h, not the %s of the descriptor", offered, kind_name[kind]));
    end

    latency = offer - pop;
    label = name;
    while (label.len() < 20) begin
      label = {label, " "};
    end
    bank_text = $sformatf("%0d", bank);
    while (bank_text.len() < 3) begin
      bank_text = {bank_text, " "};
    end
    $display("latency %s bank %s pop 0  ins_valid %0d  pick %0d  push %0d  mc_cmd_valid %0d  (limit %0d)",
             label, bank_text, insert - pop, pick - pop, push - pop, latency, LIMIT);
    if (latency > LIMIT) begin
      late++;
      $display("ERROR: %s: mc_cmd_valid high %0d cycles after the ring head pop, the limit is %0d", name, latency, LIMIT);
    end
  endtask

  initial begin
    // Banks in five rings of both ranks
    run_case(KIND_READ, 1'b0, 5'd9);
    run_case(KIND_ACTIVATE, 1'b0, 5'd22);
    run_case(KIND_PRECHARGE, 1'b0, 5'd31);
    run_case(KIND_READ, 1'b1, 5'd2);
    run_case(KIND_ACTIVATE, 1'b1, 5'd13);
    run_case(KIND_PRECHARGE, 1'b1, 5'd20);

    if (errors == 0 && late == 0) begin
      $display("RING-LATENCY PASS");
      $finish;
    end else begin
      $fatal(1, "RING-LATENCY FAIL: %0d cases over %0d cycles, %0d other errors", late, LIMIT, errors);
    end
  end

  initial begin
    #(100000.0);
    $fatal(1, "RING-LATENCY FAIL: watchdog, the run did not end");
  end

endmodule
