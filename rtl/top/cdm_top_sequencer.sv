// Gate and run sequencer: starts runs and passes in the cancellation and frees the slots.
module cdm_top_sequencer (
  input  logic            clk,
  input  logic            reset_n,

  // SLOTS
  input  logic [1:0]      slot_full,
  input  logic [1:0][9:0] slot_gate,
  output logic [1:0]      slot_release,
  output logic            process_slot,

  // RUN CONTROL
  input  logic [1:0]      passes,
  input  logic            detect_done,
  input  logic [3:0]      detect_count,
  input  logic            store_free,
  input  logic            channel0_issued,
  output logic [1:0]      run,
  output logic [9:0]      gate,
  output logic            gather_start,
  output logic            busy,

  // TARGET PORT
  output logic            tgt_start,
  output logic [3:0]      tgt_count
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    HOLD,
    FINAL
  } state_t;

  state_t state;
  logic   next_slot;
  logic   found;
  logic   gate_end;
  logic   start_gate;
  logic   pass;

  // CONDITIONS
  // A gate ends on a run without targets, or once its final gather has issued
  // the channel-0 reads, and the next loaded gate may start in the same cycle.
  assign found = detect_count != 4'd0;
  assign pass = run != passes;
  assign gather_start = ((state == RUN && detect_done && found) || state == HOLD) && store_free;
  assign gate_end = (state == RUN && detect_done && !found) || (state == FINAL && channel0_issued);
  assign start_gate = (state == IDLE || gate_end) && slot_full[next_slot];
  assign busy = state != IDLE;

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      next_slot <= 1'b0;
      process_slot <= 1'b0;
      run <= 2'd0;
      tgt_start <= 1'b0;
      tgt_count <= 4'd0;
      slot_release <= 2'b00;
    end else begin
      tgt_start <= 1'b0;
      slot_release <= {gate_end & process_slot, gate_end & !process_slot};
      if (start_gate) begin
        state <= RUN;
        next_slot <= !next_slot;
        process_slot <= next_slot;
        run <= 2'd0;
        tgt_start <= 1'b1;
        tgt_count <= 4'd0;
      end else if (gate_end) begin
        state <= IDLE;
      end else if (gather_start && pass) begin
        state <= RUN;
        run <= run + 2'd1;
        tgt_start <= 1'b1;
        tgt_count <= detect_count;
      end else if (gather_start) begin
        state <= FINAL;
      end else if (state == RUN && detect_done && found) begin
        state <= HOLD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_gate) begin
      gate <= slot_gate[next_slot];
    end
  end

endmodule
