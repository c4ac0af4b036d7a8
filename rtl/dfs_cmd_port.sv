// Command port: an output register with a skid buffer of three entries behind it.
// mc_cmd_valid and mc_cmd_data come straight from the output register, and
// mc_cmd_ready only decides whether the queue moves up, so a command once offered
// stays on the port until it is transferred. The sequencer pushes a command two
// cycles after its pick and never into a full queue. The offered command is
// copied every cycle, so that a transfer is reported from flops in the next cycle.
module dfs_cmd_port
  import dfs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push_valid,
  input  logic [63:0]          push_data,
  input  logic                 push_last,
  output logic [2:0]           fill,
  output logic                 urgent_held,
  output logic                 refused,

  output logic                 mc_cmd_valid,
  output logic [63:0]          mc_cmd_data,
  input  logic                 mc_cmd_ready,

  output logic                 sent_valid,
  output logic [1:0]           sent_cmd,
  output logic [4:0]           sent_bank,
  output logic [ROW_BITS-1:0]  sent_row,
  output logic [TIME_BITS-1:0] sent_deadline,
  output logic                 sent_last
);

  localparam int SLOTS = 4;

  // Slot 0 is the output register
  logic [SLOTS-1:0] held;
  logic [63:0]      held_data [SLOTS];
  logic [SLOTS-1:0] held_last;
  logic             pop;

  assign pop = held[0] && mc_cmd_ready;

  // Without a pop the new command goes into the first free slot. With a pop
  // everything moves up one and the new command goes into the slot above the
  // last one held.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (!rst_n) begin
        held[k] <= 1'b0;
        held_data[k] <= '0;
        held_last[k] <= 1'b0;
      end else if (pop && k < SLOTS - 1 && held[k+1]) begin
        held[k] <= 1'b1;
        held_data[k] <= held_data[k+1];
        held_last[k] <= held_last[k+1];
      end else if (pop) begin
        held[k] <= push_valid && held[k];
        held_data[k] <= push_data;
        held_last[k] <= push_last;
      end else begin
        held[k] <= held[k] || (push_valid && (k == 0 || held[k-1]));
        if (!held[k]) begin
          held_data[k] <= push_data;
          held_last[k] <= push_last;
        end
      end
    end
  end

  assign mc_cmd_valid = held[0];
  assign mc_cmd_data = held_data[0];
  assign fill = 3'($countones(held));

  // Bit 1 of a command is its urgent bit
  always_comb begin
    urgent_held = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      urgent_held = urgent_held || (held[k] && held_data[k][1]);
    end
  end

  // Offered command of the cycle before, and whether it was taken
  logic                 offered_valid;
  logic                 offered_last;
  logic [1:0]           offered_cmd;
  logic [4:0]           offered_bank;
  logic [ROW_BITS-1:0]  offered_row;
  logic [TIME_BITS-1:0] offered_deadline;
  logic                 taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_valid <= 1'b0;
      offered_last <= 1'b0;
      offered_cmd <= '0;
      offered_bank <= '0;
      offered_row <= '0;
      offered_deadline <= '0;
      taken <= 1'b0;
    end else begin
      offered_valid <= held[0];
      offered_last <= held_last[0];
      offered_cmd <= held_data[0][63:62];
      offered_bank <= held_data[0][61:57];
      offered_row <= held_data[0][56:40];
      offered_deadline <= held_data[0][20:2];
      taken <= mc_cmd_ready;
    end
  end

  assign sent_valid = offered_valid && taken;
  assign refused = offered_valid && !taken;
  assign sent_cmd = offered_cmd;
  assign sent_bank = offered_bank;
  assign sent_row = offered_row;
  assign sent_deadline = offered_deadline;
  assign sent_last = offered_last;

endmodule
