// Recent-row table: rows activated lately, two ways of 64 sets in two SRAMs.
// Every ACT that leaves for the port is written, a cycle later, into the way of its
// set that was written longer ago. A descriptor entering the window is looked up
// and the answer comes two cycles later. A write takes the SRAMs first, so a
// lookup of another set in that cycle is lost and answers "not recent". After reset
// both SRAMs are cleared, one set per cycle, and lookups are lost until then.
module dfs_recent_rows
  import dfs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [4:0]          stamp,
  input  logic [15:0]         recent_cycles,

  input  logic                lookup_valid,
  input  logic [4:0]          lookup_bank,
  input  logic [ROW_BITS-1:0] lookup_row,
  output logic                result_valid,
  output logic                result_recent,

  input  logic                update_valid,
  input  logic [4:0]          update_bank,
  input  logic [ROW_BITS-1:0] update_row
);

  // Ages count in steps of 2,048 cycles (stamp is the time in those steps), so
  // five bits span RECENT_CYCLES up to 65,535
  localparam int AGE_SHIFT = 11;

  typedef struct packed {
    logic                valid;
    logic [4:0]          bank;
    logic [ROW_BITS-1:0] row;
    logic [4:0]          age;
  } recent_t;

  function automatic logic [5:0] set_of(input logic [4:0] bank, input logic [5:0] row);
    return row ^ {1'b0, bank};
  endfunction

  // Update held for a cycle
  logic                update_q;
  logic [4:0]          update_bank_q;
  logic [ROW_BITS-1:0] update_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      update_bank_q <= '0;
      update_row_q <= '0;
    end else begin
      update_q <= update_valid;
      update_bank_q <= update_bank;
      update_row_q <= update_row;
    end
  end

  // Clearing after reset
  logic       clearing;
  logic [5:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clearing <= clear_set != 6'd63;
      clear_set <= clear_set + 6'd1;
    end
  end

  // Access of the next cycle, clearing first, then a write, then a lookup
  logic [63:0] last_way;
  logic [5:0]  update_set;
  logic [5:0]  lookup_set;
  logic        update_way;
  logic        write_access;
  logic        lookup_access;

  assign update_set = set_of(update_bank_q, update_row_q[5:0]);
  assign lookup_set = set_of(lookup_bank, lookup_row[5:0]);
  assign update_way = !last_way[update_set];
  assign write_access = update_q && !clearing;
  assign lookup_access = lookup_valid && !clearing && (!write_access || lookup_set == update_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_way <= '0;
    end else if (write_access) begin
      last_way[update_set] <= update_way;
    end
  end

  logic [5:0] sram_addr;
  logic [1:0] sram_ce;
  logic [1:0] sram_we;
  recent_t    write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_addr <= '0;
      sram_ce <= '0;
      sram_we <= '0;
      write_word <= '0;
    end else begin
      write_word.valid <= !clearing;
      write_word.bank <= update_bank_q;
      write_word.row <= update_row_q;
      write_word.age <= stamp;
      if (clearing) begin
        sram_addr <= clear_set;
        sram_ce <= 2'b11;
        sram_we <= 2'b11;
      end else if (write_access) begin
        sram_addr <= update_set;
        sram_ce <= lookup_access ? 2'b11 : {update_way, !update_way};
        sram_we <= {update_way, !update_way};
      end else begin
        sram_addr <= lookup_set;
        sram_ce <= {2{lookup_access}};
        sram_we <= 2'b00;
      end
    end
  end

  recent_t read_word [2];

  for (genvar way = 0; way < 2; way++) begin : g_way
    dfs_sram_64x28 u_sram (
      .clk     (clk),
      .ce      (sram_ce[way]),
      .we      (sram_we[way]),
      .addr    (sram_addr),
      .wdata   (write_word),
      .scan_en (scan_en),
      .rdata   (read_word[way])
    );
  end

  // Lookup key, two cycles on to meet the read data
  logic                lookup_a;
  logic                access_a;
  logic [4:0]          lookup_bank_a;
  logic [ROW_BITS-1:0] lookup_row_a;
  logic                lookup_b;
  logic                access_b;
  logic [4:0]          lookup_bank_b;
  logic [ROW_BITS-1:0] lookup_row_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_a <= 1'b0;
      access_a <= 1'b0;
      lookup_bank_a <= '0;
      lookup_row_a <= '0;
      lookup_b <= 1'b0;
      access_b <= 1'b0;
      lookup_bank_b <= '0;
      lookup_row_b <= '0;
    end else begin
      lookup_a <= lookup_valid;
      access_a <= lookup_access;
      lookup_bank_a <= lookup_bank;
      lookup_row_a <= lookup_row;
      lookup_b <= lookup_a;
      access_b <= access_a;
      lookup_bank_b <= lookup_bank_a;
      lookup_row_b <= lookup_row_a;
    end
  end

  logic [5:0] age_limit;
  logic [1:0] way_recent;

  assign age_limit = {1'b0, recent_cycles[15:AGE_SHIFT]} + 6'(recent_cycles[AGE_SHIFT-1:0] != '0);

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_recent[way] = read_word[way].valid
                        && read_word[way].bank == lookup_bank_b
                        && read_word[way].row == lookup_row_b
                        && {1'b0, stamp - read_word[way].age} < age_limit;
    end
  end

  assign result_valid = lookup_b;
  assign result_recent = access_b && |way_recent;

endmodule
