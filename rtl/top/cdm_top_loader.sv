// Cube stream loader: gate framing and the two residual slots.
module cdm_top_loader (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             core_done,
  input  logic             scan_mode,
  input  logic             enable,

  // CUBE STREAM
  input  logic             cube_valid,
  output logic             cube_ready,
  input  logic             cube_last,
  input  logic [9:0]       cube_gate,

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
  logic       beat_last;
  logic       complete_q;
  logic       complete_slot;
  logic       frame_error_q;
  logic       free_same;
  logic       free_other;

  logic       accept;
  logic       gate_end;
  logic       complete;
  logic       next_in_gate;
  logic       next_discard;
  logic       next_slot;

  // FRAMING
  // The state and cube_ready are computed from the port inputs directly, because
  // cube_ready must fall in the cycle after the beat that closes a gate.
  assign accept = cube_valid & ready_q;
  assign gate_end = accept & !discard & (cube_last | beat_last);
  assign complete = gate_end & cube_last & beat_last;

  always_comb begin
    next_in_gate = in_gate;
    next_discard = discard;
    next_slot = slot;
    if (accept) begin
      if (discard) begin
        next_discard = !cube_last;
      end else if (gate_end) begin
        next_in_gate = 1'b0;
        next_discard = !cube_last;
        next_slot = slot ^ complete;
      end else begin
        next_in_gate = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      in_gate <= 1'b0;
      discard <= 1'b0;
      beat <= '0;
      beat_last <= 1'b0;
      slot <= 1'b0;
    end else begin
      ready_q <= next_in_gate | next_discard | (next_slot == slot ? free_same : free_other);
      in_gate <= next_in_gate;
      discard <= next_discard;
      slot <= next_slot;
      // beat_last is kept as a flag so the cube inputs do not wait for a 9-bit compare
      if (gate_end) begin
        beat <= '0;
        beat_last <= 1'b0;
      end else if (accept && !discard) begin
        beat <= beat + 9'd1;
        beat_last <= beat == 9'd510;
      end
    end
  end

  // Slot state one cycle old, so that cube_valid meets only a select. A slot
  // released in this cycle opens the stream one cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_same <= 1'b0;
      free_other <= 1'b0;
    end else begin
      free_same <= enable & core_done & !slot_full[next_slot];
      free_other <= enable & core_done & !slot_full[!next_slot];
    end
  end

  assign cube_ready = ready_q & !scan_mode;
  assign loading = in_gate | discard;

  assign load_write = accept & !discard;
  assign load_slot = slot;
  assign load_address = beat;

  // EVENTS
  // The error takes a second register, because STATUS sits at the far end of the band.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_q <= 1'b0;
      frame_error_q <= 1'b0;
      frame_error_set <= 1'b0;
    end else begin
      complete_q <= complete;
      frame_error_q <= gate_end & !complete;
      frame_error_set <= frame_error_q;
    end
  end

  always_ff @(posedge clk) begin
    complete_slot <= slot;
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_full <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (complete_q && complete_slot == 1'(s)) begin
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
        slot_gate[s] <= cube_gate;
      end
    end
  end

endmodule
