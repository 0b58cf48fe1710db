// Residual buffer: two gate slots of two SRAMs each, shared by the loader and the cancellation.
module cdm_top_residual (
  input  logic         clk,
  input  logic         reset_n,

  // LOADER
  input  logic         load_write,
  input  logic         load_slot,
  input  logic [8:0]   load_address,
  input  logic [127:0] cube_data,

  // CANCELLATION PORT
  input  logic         process_slot,
  input  logic         res_rd,
  input  logic         res_wr,
  input  logic [8:0]   res_addr,
  input  logic [127:0] res_wdata,
  output logic [127:0] res_rdata
);

  logic [1:0]        slot_enable;
  logic [1:0]        slot_write;
  logic [1:0][8:0]   slot_address;
  logic [1:0][127:0] slot_data;
  logic [1:0]        select_stage;
  logic [1:0]        read_select;
  logic [3:0][127:0] read_data;

  // SLOT PORTS
  // The loader only writes a free slot and the cancellation only uses the slot
  // in process, so the two never meet on one slot.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic cancel_hit;
    logic load_hit;

    assign cancel_hit = (res_rd | res_wr) & (process_slot == 1'(s));
    assign load_hit = load_write & (load_slot == 1'(s));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_enable[s] <= 1'b0;
        slot_write[s] <= 1'b0;
      end else begin
        slot_enable[s] <= cancel_hit | load_hit;
        slot_write[s] <= load_hit | (cancel_hit & res_wr);
      end
    end

    always_ff @(posedge clk) begin
      slot_address[s] <= cancel_hit ? res_addr : load_address;
      slot_data[s] <= cancel_hit ? res_wdata : cube_data;
    end

    // Macro 2s+h holds channels 8h to 8h+7.
    for (genvar h = 0; h < 2; h++) begin : g_half
      cdm_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (slot_enable[s] & (slot_address[s][8] == 1'(h))),
        .write      (slot_write[s]),
        .address    (slot_address[s][7:0]),
        .write_data (slot_data[s]),
        .read_data  (read_data[2 * s + h])
      );
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    select_stage <= {process_slot, res_addr[8]};
    read_select <= select_stage;
    res_rdata <= read_data[read_select];
  end

endmodule
