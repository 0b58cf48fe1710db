// AXI4-Lite front end on axi_clk, handing one transfer at a time to the register file on clk.
module cdm_top_axi (
  input  logic        axi_clk,
  input  logic        axi_alive,          // front end reset, active low
  input  logic        axi_done,
  input  logic        scan_mode,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REQUEST TO THE CLK DOMAIN
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,    // word address
  output logic [31:0] request_data,
  output logic        request_strobe_full,

  // RESPONSE AND STATE FROM THE CLK DOMAIN
  input  logic        core_alive,
  input  logic        core_done,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        is_write;

  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [9:0]  awaddr_q;
  logic [9:0]  araddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  logic        core_alive_q;
  logic        core_done_q;
  logic        response_toggle_q;
  logic        response_seen;
  logic        response_error_q;
  logic [31:0] response_data_q;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        response_arrived;
  logic        port_open;

  // PORT REGISTERS
  always_ff @(posedge axi_clk) begin
    if (!axi_alive) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    awaddr_q <= s_axi_awaddr[11:2];
    araddr_q <= s_axi_araddr[11:2];
    wdata_q <= s_axi_wdata;
    wstrb_q <= s_axi_wstrb;
  end

  // CLK DOMAIN HAND-OFF
  // Plain register copies, timed as synchronous paths of one clk period.
  always_ff @(posedge axi_clk) begin
    core_alive_q <= core_alive;
    core_done_q <= core_done;
    response_toggle_q <= response_toggle;
    response_seen <= response_toggle_q;
    response_error_q <= response_error;
    response_data_q <= response_data;
  end

  assign response_arrived = response_toggle_q != response_seen;
  assign port_open = axi_done & core_alive_q & core_done_q;

  // TRANSFER STATE
  // The request toggles on the handshake edge itself. If axi_rst_n is first seen
  // low on that edge, the register file sees the reset no later than the toggle
  // and drops the request.
  always_ff @(posedge axi_clk) begin
    if (!axi_alive) begin
      state <= IDLE;
      is_write <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      case (state)
        IDLE: begin
          if (port_open && awvalid_q && wvalid_q) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            is_write <= 1'b1;
            state <= ACCEPT;
          end else if (port_open && arvalid_q) begin
            arready_q <= 1'b1;
            is_write <= 1'b0;
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          request_toggle <= !request_toggle;
          state <= WAIT;
        end
        WAIT: begin
          if (!core_alive_q || response_arrived) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (is_write ? s_axi_bready : s_axi_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST PAYLOAD
  always_ff @(posedge axi_clk) begin
    if (state == ACCEPT) begin
      request_write <= is_write;
      request_address <= is_write ? awaddr_q : araddr_q;
      request_data <= wdata_q;
      request_strobe_full <= &wstrb_q;
    end
  end

  // RESPONSE
  // A transfer in flight when the clk domain enters reset is answered with
  // SLVERR once core_alive_q is low; a response that was already on its way
  // may still be OKAY.
  always_ff @(posedge axi_clk) begin
    if (!axi_alive) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= '0;
    end else if (state == WAIT && (!core_alive_q || response_arrived)) begin
      bvalid_q <= is_write;
      rvalid_q <= !is_write;
      s_axi_bresp <= {!core_alive_q || response_error_q, 1'b0};
      s_axi_rresp <= {!core_alive_q || response_error_q, 1'b0};
      s_axi_rdata <= core_alive_q ? response_data_q : '0;
    end else begin
      bvalid_q <= bvalid_q & !s_axi_bready;
      rvalid_q <= rvalid_q & !s_axi_rready;
    end
  end

  // OUTPUTS
  // The readies see axi_rst_n one cycle after the port does, so axi_alive
  // holds them low from the cycle after its first low sample: no transfer is
  // taken while the front end is in reset.
  assign s_axi_awready = awready_q & axi_alive;
  assign s_axi_wready = wready_q & axi_alive;
  assign s_axi_arready = arready_q & axi_alive;
  assign s_axi_bvalid = bvalid_q & !scan_mode;
  assign s_axi_rvalid = rvalid_q & !scan_mode;

endmodule
