// REGISTER MAP
localparam logic [11:0] CONTROL = 12'h000;
localparam logic [11:0] STATUS = 12'h004;
localparam logic [11:0] PASSES = 12'h008;
localparam logic [11:0] THRESHOLD0 = 12'h010;
localparam logic [11:0] LANE_WINDOW = 12'h400;
localparam logic [11:0] CANCEL_WINDOW = 12'h600;

localparam logic [1:0] OKAY = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;

localparam logic [1:0] AXI_DONE = 2'd0;
localparam logic [1:0] AXI_ABORTED = 2'd1;        // axi_rst_n came first
localparam logic [1:0] AXI_TIMEOUT = 2'd2;

function automatic logic [11:0] lane_word(input int lane, input int word);
  return LANE_WINDOW + 12'(128 * lane) + 12'(4 * word);
endfunction

function automatic logic [11:0] cancel_word(input int word);
  return CANCEL_WINDOW + 12'(4 * word);
endfunction

typedef struct packed {
  logic [1:0]  resp;
  logic [31:0] data;
  logic [1:0]  status;
  longint      offer;      // first edge that samples the request
  longint      accept;     // address handshake, -1 if none
  longint      respond;    // first edge with the response valid, -1 if none
  longint      done;       // response handshake, -1 if none
} axi_result_t;

int axi_timeout = 4000;                 // axi_clk cycles for one transfer

// MASTER
task automatic axi_master_idle();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b0;
  s_axi_arvalid = 1'b0;
  s_axi_rready = 1'b0;
endtask

// A CONTROL write that may set ENABLE turns the ENABLE check off from its offer; one that clears it
// turns the check on once its OKAY response has been taken.
function automatic bit control_address(input logic [11:0] address);
  return address[11:2] == 10'h0;
endfunction

// Call with immediate set only from a falling clk edge; the request is then driven at once.
task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int response_delay, input bit immediate, output axi_result_t result);
  bit address_done;
  bit data_done;
  bit response_done;
  int delay;
  int waited;

  result = '{resp: 2'bxx, data: '0, status: AXI_DONE, offer: -1, accept: -1, respond: -1, done: -1};
  if (!immediate) begin
    @(posedge axi_clk);
    @(negedge clk);
  end
  if (control_address(address) && data[0] && strobe == 4'hf)
    enable_off_since = NEVER;
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = address;
  s_axi_wvalid = 1'b1;
  s_axi_wdata = data;
  s_axi_wstrb = strobe;
  s_axi_bready = response_delay == 0;
  address_done = 1'b0;
  data_done = 1'b0;
  response_done = 1'b0;
  delay = response_delay;
  waited = 0;

  while (!response_done) begin
    @(posedge axi_clk);
    if (result.offer < 0)
      result.offer = cycle;
    if (!axi_rst_n) begin
      @(negedge clk);
      axi_master_idle();
      result.status = AXI_ABORTED;
      return;
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      address_done = 1'b1;
      result.accept = cycle;
      if (control_address(address) && data[0] && strobe == 4'hf)
        enable_off_since = NEVER;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1)
      data_done = 1'b1;
    if (s_axi_bvalid === 1'b1 && result.respond < 0)
      result.respond = cycle;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      response_done = 1'b1;
      result.resp = s_axi_bresp;
      result.done = cycle;
    end
    waited++;
    @(negedge clk);
    if (address_done)
      s_axi_awvalid = 1'b0;
    if (data_done)
      s_axi_wvalid = 1'b0;
    if (response_done)
      s_axi_bready = 1'b0;
    else if (s_axi_bvalid === 1'b1 && !s_axi_bready) begin
      if (delay <= 1)
        s_axi_bready = 1'b1;
      else
        delay--;
    end
    if (!response_done && waited >= axi_timeout) begin
      axi_master_idle();
      result.status = AXI_TIMEOUT;
      return;
    end
  end

  if (result.resp == OKAY && control_address(address) && strobe == 4'hf && !data[0])
    enable_off_since = result.done + 1;
endtask

task automatic axi_read_full(input logic [11:0] address, input int response_delay, input bit immediate,
                             output axi_result_t result);
  bit address_done;
  bit response_done;
  int delay;
  int waited;

  result = '{resp: 2'bxx, data: 'x, status: AXI_DONE, offer: -1, accept: -1, respond: -1, done: -1};
  if (!immediate) begin
    @(posedge axi_clk);
    @(negedge clk);
  end
  s_axi_arvalid = 1'b1;
  s_axi_araddr = address;
  s_axi_rready = response_delay == 0;
  address_done = 1'b0;
  response_done = 1'b0;
  delay = response_delay;
  waited = 0;

  while (!response_done) begin
    @(posedge axi_clk);
    if (result.offer < 0)
      result.offer = cycle;
    if (!axi_rst_n) begin
      @(negedge clk);
      axi_master_idle();
      result.status = AXI_ABORTED;
      return;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      address_done = 1'b1;
      result.accept = cycle;
    end
    if (s_axi_rvalid === 1'b1 && result.respond < 0)
      result.respond = cycle;
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      response_done = 1'b1;
      result.resp = s_axi_rresp;
      result.data = s_axi_rdata;
      result.done = cycle;
    end
    waited++;
    @(negedge clk);
    if (address_done)
      s_axi_arvalid = 1'b0;
    if (response_done)
      s_axi_rready = 1'b0;
    else if (s_axi_rvalid === 1'b1 && !s_axi_rready) begin
      if (delay <= 1)
        s_axi_rready = 1'b1;
      else
        delay--;
    end
    if (!response_done && waited >= axi_timeout) begin
      axi_master_idle();
      result.status = AXI_TIMEOUT;
      return;
    end
  end
endtask

function automatic string axi_status_text(input axi_result_t result);
  case (result.status)
    AXI_DONE: return $sformatf("response %0d", result.resp);
    AXI_ABORTED: return "aborted by axi_rst_n";
    default: return "no response";
  endcase
endfunction

task automatic axi_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected);
  axi_result_t result;
  axi_write_full(address, data, strobe, 0, 1'b0, result);
  if (result.status != AXI_DONE || result.resp !== expected)
    fail($sformatf("write %03x data %08x strobe %b: %s, expected response %0d",
                   address, data, strobe, axi_status_text(result), expected));
endtask

task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
  axi_write_strobe(address, data, 4'hf, OKAY);
endtask

task automatic axi_write_refused(input logic [11:0] address, input logic [31:0] data);
  axi_write_strobe(address, data, 4'hf, SLVERR);
endtask

task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
  axi_result_t result;
  axi_read_full(address, 0, 1'b0, result);
  data = result.data;
  if (result.status != AXI_DONE || result.resp !== OKAY)
    fail($sformatf("read %03x: %s, expected OKAY", address, axi_status_text(result)));
endtask

task automatic axi_check(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  axi_read(address, data);
  if (data !== expected)
    fail($sformatf("read %03x (%s): %08x, expected %08x", address, what, data, expected));
endtask

// MONITOR
int   axi_age = 0;
int   axi_pending = 0;                  // 0 none, 1 write, 2 read, as seen at the ports
bit   axi_spurious_reported = 1'b0;
logic axi_previous_bvalid = 1'b0;
logic axi_previous_bready = 1'b0;
logic [1:0] axi_previous_bresp = '0;
logic axi_previous_rvalid = 1'b0;
logic axi_previous_rready = 1'b0;
logic [1:0] axi_previous_rresp = '0;
logic [31:0] axi_previous_rdata = '0;

always @(posedge axi_clk) begin : axi_side
  int  core;
  bit  write_handshake;
  bit  read_handshake;

  if (!axi_rst_n)
    axi_age++;
  else
    axi_age = 0;
  core = rst_n ? 0 : core_age + 1;

  // quiet while in reset
  if (axi_age >= AXI_QUIET_AGE
      && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
    fail($sformatf("AXI outputs awready %b wready %b arready %b bvalid %b rvalid %b after %0d low samples of axi_rst_n",
                   s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, axi_age));
  if (core >= CORE_QUIET_AGE && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
    fail($sformatf("AXI readies awready %b wready %b arready %b after %0d low samples of rst_n",
                   s_axi_awready, s_axi_wready, s_axi_arready, core));

  if (axi_age != 0 || !monitors_armed) begin
    axi_pending = 0;
    axi_spurious_reported = 1'b0;
    axi_previous_bvalid = 1'b0;
    axi_previous_rvalid = 1'b0;
  end else begin
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI handshake output unknown");
    write_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
    read_handshake = s_axi_arvalid && s_axi_arready === 1'b1;

    // readies
    if (s_axi_awready !== s_axi_wready)
      fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    if ((s_axi_awready === 1'b1 || s_axi_wready === 1'b1) && !(s_axi_awvalid && s_axi_wvalid))
      fail($sformatf("write ready without both valids (awvalid %b wvalid %b)", s_axi_awvalid, s_axi_wvalid));
    if (read_handshake && s_axi_awvalid && s_axi_wvalid)
      fail("read taken ahead of a write offered in the same cycle");

    // responses
    if (s_axi_bvalid === 1'b1) begin
      if (axi_pending != 1 && !axi_spurious_reported) begin
        fail("bvalid without a write in flight");
        axi_spurious_reported = 1'b1;
      end
      if (s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
        fail($sformatf("bresp %b", s_axi_bresp));
    end
    if (s_axi_rvalid === 1'b1) begin
      if (axi_pending != 2 && !axi_spurious_reported) begin
        fail("rvalid without a read in flight");
        axi_spurious_reported = 1'b1;
      end
      if (s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
        fail($sformatf("rresp %b", s_axi_rresp));
      if (s_axi_rresp === SLVERR && s_axi_rdata !== 32'h0)
        fail($sformatf("SLVERR read with data %08x", s_axi_rdata));
      if ($isunknown(s_axi_rdata))
        fail("rdata unknown with rvalid");
    end
    if (axi_previous_bvalid && !axi_previous_bready && !(s_axi_bvalid === 1'b1 && s_axi_bresp === axi_previous_bresp))
      fail("write response changed or fell before it was taken");
    if (axi_previous_rvalid && !axi_previous_rready
        && !(s_axi_rvalid === 1'b1 && s_axi_rresp === axi_previous_rresp && s_axi_rdata === axi_previous_rdata))
      fail("read response changed or fell before it was taken");
    if (s_axi_bvalid === 1'b1 && s_axi_bready && axi_pending == 1)
      axi_pending = 0;
    if (s_axi_rvalid === 1'b1 && s_axi_rready && axi_pending == 2)
      axi_pending = 0;
    if (s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1)
      axi_spurious_reported = 1'b0;

    // acceptance, one transfer at a time
    if ((write_handshake || read_handshake) && axi_pending != 0)
      fail("transfer accepted before the previous response was taken");
    if (write_handshake && read_handshake)
      fail("write and read accepted in one cycle");
    if (write_handshake)
      axi_pending = 1;
    else if (read_handshake)
      axi_pending = 2;

    axi_previous_bvalid = s_axi_bvalid === 1'b1;
    axi_previous_bready = s_axi_bready;
    axi_previous_bresp = s_axi_bresp;
    axi_previous_rvalid = s_axi_rvalid === 1'b1;
    axi_previous_rready = s_axi_rready;
    axi_previous_rresp = s_axi_rresp;
    axi_previous_rdata = s_axi_rdata;
  end
end
