// Eight descriptor rings, one per rank and bank group, each a circular FIFO on
// a 256 x 64 SRAM that is read or written once a cycle (a write goes first and
// the read waits). A two-entry head buffer beside each SRAM keeps the ring's
// head in flops, and every cycle the earliest deadline among the allowed heads
// leaves on the one insertion bus. Heads of a plane's old epoch are dropped
// here, and entries are counted per plane and epoch so that a restart can wait
// until the epoch it toggles to has left the rings.
module dfs_request_ring
  import dfs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] epoch,
  input  logic       wr_valid,
  input  logic [2:0] wr_ring,
  input  desc_t      wr_desc,
  input  logic [7:0] ring_allow,
  output logic [7:0] ring_full,
  output logic [3:0] stale_clear,
  output logic       ins_valid,
  output logic [2:0] ins_ring,
  output desc_t      ins_desc
);

  // Two writes can be on their way when the generator sees the flag
  localparam logic [8:0] FULL_MARK = 9'd253;

  // Writes of an old epoch are dropped
  logic write_ok;

  assign write_ok = wr_valid && wr_desc.epoch == epoch[wr_desc.plane];

  // Rings
  desc_t [7:0] head;
  logic [7:0]  ready;
  logic [7:0]  stale;
  logic [7:0]  grant;
  logic [7:0]  remove;

  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic        write_here;
    logic        read_go;
    logic        pending;
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [8:0]  used;
    logic [8:0]  used_next;
    logic        full;
    logic [63:0] read_data;
    desc_t       entry0;
    desc_t       entry1;
    logic        valid0;
    logic        valid1;
    logic        take_second;
    logic        first_in;
    logic        second_in;
    logic        head_clk;

    // SRAM port: a read only while the head buffer has room for its data
    assign write_here = write_ok && wr_ring == 3'(r);
    assign read_go = !write_here && used != 9'd0 && !valid1 && !(valid0 && pending);
    assign used_next = used + {8'd0, write_here} - {8'd0, read_go};

    dfs_sram_256x64 u_sram (
      .clk     (clk),
      .ce      (write_here || read_go),
      .we      (write_here),
      .addr    (write_here ? write_pointer : read_pointer),
      .wdata   (wr_desc),
      .scan_en (scan_en),
      .rdata   (read_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        used <= '0;
        pending <= 1'b0;
        full <= 1'b0;
      end else begin
        if (write_here) begin
          write_pointer <= write_pointer + 8'd1;
        end
        if (read_go) begin
          read_pointer <= read_pointer + 8'd1;
        end
        used <= used_next;
        pending <= read_go;
        full <= used_next >= FULL_MARK;
      end
    end

    assign ring_full[r] = full;

    // Head buffer, loaded in the cycle after the read
    assign stale[r] = valid0 && entry0.epoch != epoch[entry0.plane];
    assign ready[r] = valid0 && !stale[r] && ring_allow[r];
    assign remove[r] = stale[r] || grant[r];
    assign take_second = remove[r] && valid1;
    assign first_in = pending && (remove[r] ? !valid1 : !valid0);
    assign second_in = pending && (remove[r] ? valid1 : valid0);

    dfs_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (pending || (valid0 && (stale[r] || ring_allow[r])) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (!rst_n) begin
        valid0 <= 1'b0;
        valid1 <= 1'b0;
        entry0 <= '0;
        entry1 <= '0;
      end else begin
        valid0 <= valid1 || (valid0 && !remove[r]) || pending;
        valid1 <= (valid1 && !remove[r]) || second_in;
        if (take_second) begin
          entry0 <= entry1;
        end else if (first_in) begin
          entry0 <= read_data;
        end
        if (second_in) begin
          entry1 <= read_data;
        end
      end
    end

    assign head[r] = entry0;
  end

  // Earliest deadline among the ready heads, compared modulo 2^19
  logic [7:0][7:0] earlier;
  logic [7:0]      winner;
  logic [7:0]      lowest;
  logic [18:0]     distance;

  always_comb begin
    earlier = '1;
    for (int i = 0; i < RINGS; i++) begin
      for (int j = i + 1; j < RINGS; j++) begin
        distance = head[j].deadline - head[i].deadline;
        earlier[i][j] = !distance[18];
        earlier[j][i] = distance[18];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RINGS; i++) begin
      winner[i] = ready[i] && (earlier[i] | ~ready) == 8'hFF;
    end
  end

  // Deadlines spread over more than half the range need not have a winner.
  // The lowest ready ring then goes, so that the rings never stall.
  assign lowest = ready & (~ready + 8'd1);
  assign grant = (winner != 8'd0) ? winner : lowest;

  // Insertion bus
  logic [2:0] grant_index;
  desc_t      grant_desc;
  logic       insert_clk;

  always_comb begin
    grant_index = '0;
    grant_desc = '0;
    for (int r = 0; r < RINGS; r++) begin
      if (grant[r]) begin
        grant_index = grant_index | 3'(r);
        grant_desc = grant_desc | head[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 1'b0;
    end else begin
      ins_valid <= grant != 8'd0;
    end
  end

  dfs_clock_gate u_insert_gate (
    .clk       (clk),
    .enable    (ready != 8'd0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    if (!rst_n) begin
      ins_ring <= '0;
      ins_desc <= '0;
    end else begin
      ins_ring <= grant_index;
      ins_desc <= grant_desc;
    end
  end

  // Entries per plane and epoch. A write counts at once and a removal two
  // cycles late, so the count is never low and a toggle right after a write
  // still sees that write.
  logic [7:0]       removed;
  logic [7:0][2:0]  removed_tag;
  logic [7:0][3:0]  leave_sum;
  logic [7:0][3:0]  leaving;
  logic [7:0]       arriving;
  logic             moving;
  logic [7:0][11:0] held;
  logic             count_clk;

  assign arriving = write_ok ? 8'd1 << {wr_desc.plane, wr_desc.epoch} : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removed <= '0;
      removed_tag <= '0;
    end else begin
      removed <= remove;
      for (int r = 0; r < RINGS; r++) begin
        removed_tag[r] <= {head[r].plane, head[r].epoch};
      end
    end
  end

  always_comb begin
    for (int tag = 0; tag < 8; tag++) begin
      leave_sum[tag] = '0;
      for (int r = 0; r < RINGS; r++) begin
        if (removed[r] && removed_tag[r] == 3'(tag)) begin
          leave_sum[tag] = leave_sum[tag] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaving <= '0;
      moving <= 1'b0;
    end else begin
      leaving <= leave_sum;
      moving <= removed != 8'd0;
    end
  end

  dfs_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (write_ok || moving || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int tag = 0; tag < 8; tag++) begin
        held[tag] <= held[tag] + {11'd0, arriving[tag]} - {8'd0, leaving[tag]};
      end
    end
  end

  // A plane may toggle its epoch once none of the other epoch is left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_clear <= '0;
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        stale_clear[plane] <= held[2 * plane + {31'd0, !epoch[plane]}] == 12'd0;
      end
    end
  end

endmodule
