// Register file on clk, with the lane and cancellation configuration windows.
module cdm_top_registers (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // REQUEST FROM THE FRONT END
  input  logic             axi_alive,
  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [9:0]       request_address,
  input  logic [31:0]      request_data,
  input  logic             request_strobe_full,
  output logic             response_toggle,
  output logic             response_error,
  output logic [31:0]      response_data,

  // BLOCK STATE
  input  logic             busy,
  input  logic             frame_error_set,
  output logic             enable,
  output logic [1:0]       passes,
  output logic [3:0][31:0] thresholds,

  // CONFIGURATION PORTS
  output logic [3:0]       lane_cfg_wr,
  output logic [3:0]       lane_cfg_rd,
  output logic [4:0]       lane_cfg_addr,
  input  logic [3:0][31:0] lane_cfg_rdata,
  output logic             cancel_cfg_wr,
  output logic             cancel_cfg_rd,
  output logic [4:0]       cancel_cfg_addr,
  input  logic [31:0]      cancel_cfg_rdata,
  output logic [31:0]      cfg_wdata
);

  logic             axi_alive_q;
  logic             request_toggle_q;
  logic             request_seen;
  logic             write_q;
  logic [9:0]       address_q;
  logic [31:0]      data_q;
  logic             strobe_full_q;

  logic             frame_error;
  logic [3:0][31:0] lane_rdata_q;
  logic [31:0]      cancel_rdata_q;
  logic [3:0]       window_wait;
  logic [2:0]       window_source;   // lane 0 to 3, 4 for the cancellation

  logic             request;
  logic             hit_control;
  logic             hit_status;
  logic             hit_passes;
  logic             hit_threshold;
  logic             hit_lane;
  logic             hit_cancel;
  logic [1:0]       lane;
  logic [4:0]       word;
  logic             refused;
  logic             apply;
  logic [31:0]      local_data;

  // FRONT END HAND-OFF
  // A toggle seen while either domain is in reset is taken as seen and dropped,
  // so that a reset of the front end alone raises no request.
  always_ff @(posedge clk) begin
    axi_alive_q <= axi_alive;
    request_toggle_q <= request_toggle;
    request_seen <= request_toggle_q;
    write_q <= request_write;
    address_q <= request_address;
    data_q <= request_data;
    strobe_full_q <= request_strobe_full;
  end

  assign request = (request_toggle_q != request_seen) & axi_alive_q & reset_n;

  // DECODE
  assign lane = address_q[6:5];
  assign word = address_q[4:0];
  assign hit_control = address_q == 10'h000;
  assign hit_status = address_q == 10'h001;
  assign hit_passes = address_q == 10'h002;
  assign hit_threshold = address_q[9:2] == 8'h01;
  assign hit_lane = address_q[9:7] == 3'b010;
  assign hit_cancel = address_q[9:5] == 5'b01100;
  assign refused = !strobe_full_q | ((hit_passes | hit_threshold | hit_lane) & (enable | busy));
  assign apply = request & write_q & !refused;

  always_comb begin
    local_data = '0;
    if (hit_control) begin
      local_data[0] = enable;
    end
    if (hit_status) begin
      local_data[1:0] = {frame_error, busy};
    end
    if (hit_passes) begin
      local_data[1:0] = passes;
    end
    if (hit_threshold) begin
      local_data = thresholds[address_q[1:0]];
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      frame_error <= 1'b0;
      passes <= 2'd0;
    end else begin
      if (apply && hit_control) begin
        enable <= data_q[0];
      end
      if (frame_error_set) begin
        frame_error <= 1'b1;
      end else if (apply && hit_status && data_q[1]) begin
        frame_error <= 1'b0;
      end
      if (apply && hit_passes) begin
        passes <= data_q[1:0];
      end
    end
  end

  // THRESHOLDS
  for (genvar q = 0; q < 4; q++) begin : g_threshold
    logic        threshold_clk;
    logic [31:0] threshold;

    cdm_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      ((apply & hit_threshold & (address_q[1:0] == 2'(q))) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!reset_n) begin
        threshold <= '1;
      end else begin
        threshold <= data_q;
      end
    end

    assign thresholds[q] = threshold;
  end

  // WINDOW STROBES
  // Lane words 0 to 3 are the codes, and a write there also goes to the
  // cancellation copy at word 4l+j.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_cfg_wr <= '0;
      lane_cfg_rd <= '0;
      cancel_cfg_wr <= 1'b0;
      cancel_cfg_rd <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        lane_cfg_wr[l] <= apply & hit_lane & (lane == 2'(l));
        lane_cfg_rd[l] <= request & !write_q & hit_lane & (lane == 2'(l));
      end
      cancel_cfg_wr <= apply & hit_lane & (word[4:2] == 3'd0);
      cancel_cfg_rd <= request & !write_q & hit_cancel;
    end
  end

  always_ff @(posedge clk) begin
    lane_cfg_addr <= word;
    cancel_cfg_addr <= hit_lane ? {1'b0, lane, word[1:0]} : word;
    cfg_wdata <= data_q;
  end

  // WINDOW READ DATA
  always_ff @(posedge clk) begin
    lane_rdata_q <= lane_cfg_rdata;
    cancel_rdata_q <= cancel_cfg_rdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_wait <= '0;
    end else begin
      window_wait <= {window_wait[2:0], request & !write_q & (hit_lane | hit_cancel)};
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      window_source <= hit_cancel ? 3'd4 : {1'b0, lane};
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_toggle <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else if (window_wait[3]) begin
      response_toggle <= !response_toggle;
      response_error <= 1'b0;
      response_data <= window_source[2] ? cancel_rdata_q : lane_rdata_q[window_source[1:0]];
    end else if (request && (write_q || !(hit_lane || hit_cancel))) begin
      response_toggle <= !response_toggle;
      response_error <= write_q & refused;
      response_data <= write_q ? 32'd0 : local_data;
    end
  end

endmodule
