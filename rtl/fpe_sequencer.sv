// Pass sequencer. Lists and groups pair in order, so the bank of the current
// group's list serves every pass of that group and the next bank serves the
// pass after the group's last. A pass starts when its targets are loaded, its
// list is in the bank, the previous pass is issuing its last read and fewer
// than two passes have results outstanding, which is the tiles' slot count.
module fpe_sequencer (
  input  logic            ck_core,
  input  logic            rst_n,
  input  logic [1:0][1:0] bank_state,
  input  logic            replay_active,
  input  logic            replay_ending,
  input  logic            pass_ready,
  input  logic            pass_group_last,
  input  logic            pass_done,
  output logic            pass_start,
  output logic            pass_bank,
  output logic            bank_release,
  output logic            release_index,
  output logic            busy
);

  logic       list_bank_q;
  logic       running_last_q;
  logic [1:0] outstanding_q;
  logic       next_bank;
  logic       list_ready;
  logic       replay_free;
  logic       slot_free;

  // Start decision
  assign next_bank = (replay_active & running_last_q) ? ~list_bank_q : list_bank_q;
  assign list_ready = bank_state[next_bank][1];
  assign replay_free = ~replay_active | replay_ending;
  assign slot_free = ~outstanding_q[1];
  assign pass_start = pass_ready & list_ready & replay_free & slot_free;
  assign pass_bank = next_bank;

  // The group's last pass frees its bank once its last read is issued
  assign bank_release = replay_ending & running_last_q;
  assign release_index = list_bank_q;

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      list_bank_q <= 1'b0;
      running_last_q <= 1'b0;
      outstanding_q <= 2'd0;
    end else begin
      if (bank_release) begin
        list_bank_q <= ~list_bank_q;
      end
      if (pass_start) begin
        running_last_q <= pass_group_last;
      end
      outstanding_q <= outstanding_q + 2'(pass_start) - 2'(pass_done);
    end
  end

  assign busy = replay_active | (outstanding_q != 2'd0);

  // Result slots
  assert property (@(posedge ck_core) disable iff (!rst_n) outstanding_q <= 2'd2);
  assert property (@(posedge ck_core) disable iff (!rst_n) pass_done |-> outstanding_q != 2'd0);

endmodule
