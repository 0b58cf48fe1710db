// Cube stream loader: gate framing and the two residual slots.
module cdm_top_loader (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             core_alive,       // rst_n as sampled at the port
  input  logic             core_done,
  input  logic             scan_mode,
  input  logic             enable,

  // CUBE STREAM
  output logic             cube_ready,
  input  logic             beat_valid,       // taken at the port one cycle earlier
  input  logic             beat_last,
  input  logic [9:0]       beat_gate,

  // RESIDUAL WRITES
  output logic             load_write,       // beat written in this cycle's edge
  output logic             load_slot,
  output logic [8:0]       load_address,

  // SLOTS
  input  logic [1:0]       slot_release,
  output logic [1:0]       slot_full,
  output logic [1:0][9:0]  slot_gate,
  output logic             frame_error_set,
  output logic             loading
);

  logic       ready_q;
  logic       in_gate;
  logic       discard;
  logic [8:0] beat;
  logic       slot;
  logic       beat_final;
  logic       frame_error_q;
  logic       free_same;
  logic       free_other;

  logic       accept;
  logic       gate_end;
  logic       complete;
  logic       next_in_gate;
  logic       next_discard;
  logic       next_slot;
  logic       next_final;
  logic       slot_turn;
  logic       open;

  // FRAMING
  assign accept = beat_valid;
  assign gate_end = accept & !discard & (beat_last | beat_final);
  assign complete = gate_end & beat_last & beat_final;

  always_comb begin
    next_in_gate = in_gate;
    next_discard = discard;
    next_slot = slot;
    next_final = beat_final;
    if (accept) begin
      if (discard) begin
        next_discard = !beat_last;
      end else if (gate_end) begin
        next_in_gate = 1'b0;
        next_discard = !beat_last;
        next_slot = slot ^ complete;
        next_final = 1'b0;
      end else begin
        next_in_gate = 1'b1;
        next_final = beat == 9'd510;
      end
    end
  end

  // STREAM OPEN
  // A beat is framed one cycle after the port takes it. While cube_ready is
  // high, a beat taken in this cycle may end the gate unseen, so the stream
  // stays open only if the gate after it may start. That beat moves to the
  // other slot only when it is beat 511.
  assign slot_turn = complete | (next_in_gate & next_final);
  assign open = slot_turn ? free_other : free_same;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      in_gate <= 1'b0;
      discard <= 1'b0;
      beat <= '0;
      beat_final <= 1'b0;
      slot <= 1'b0;
    end else begin
      ready_q <= open | (!ready_q & (next_in_gate | next_discard));
      in_gate <= next_in_gate;
      discard <= next_discard;
      slot <= next_slot;
      beat_final <= next_final;
      if (gate_end) begin
        beat <= '0;
      end else if (accept && !discard) begin
        beat <= beat + 9'd1;
      end
    end
  end

  // Slot state one cycle old. A slot released in this cycle opens the stream
  // one cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_same <= 1'b0;
      free_other <= 1'b0;
    end else begin
      free_same <= enable & core_done & !slot_full[next_slot];
      free_other <= enable & core_done & !slot_full[!next_slot];
    end
  end

  // ready_q sees the reset two cycles after the port does. cube_ready falls
  // in the cycle after the first low sample of rst_n, so that no beat is
  // taken while the domain is in reset.
  assign cube_ready = ready_q & core_alive & !scan_mode;
  assign loading = in_gate | discard | beat_valid;

  assign load_write = accept & !discard;
  assign load_slot = slot;
  assign load_address = beat;

  // EVENTS
  // The error takes a second register, because STATUS sits at the far end of the band.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_error_q <= 1'b0;
      frame_error_set <= 1'b0;
    end else begin
      frame_error_q <= gate_end & !complete;
      frame_error_set <= frame_error_q;
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_full <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (complete && slot == 1'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (slot_release[s]) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (load_write && beat == 9'd0 && slot == 1'(s)) begin
        slot_gate[s] <= beat_gate;
      end
    end
  end

endmodule
