// Register port: four-phase handshake from reg_clk into the core clock domain.
module tsg_regport (
  input         reg_clk,
  input         reg_rst_n,
  input         core_clk,
  input         core_rst_n,
  input         test_mode,
  input         reg_req,
  input         reg_we,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  output        access_valid,
  output        access_write,
  output [15:0] access_addr,
  output [31:0] access_wdata,
  input         access_done,
  input  [31:0] access_rdata,
  output        port_reset_seen
);

  localparam [15:0] STATUS_ADDRESS = 16'h0001;

  // Handshake levels seen by the other side
  reg request;
  reg answer;
  reg busy;

  // REGISTER PORT SIDE
  wire core_alive;
  wire answer_seen;
  wire busy_seen;

  tsg_sync u_core_alive_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  tsg_sync u_answer_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (answer),
    .q     (answer_seen)
  );

  tsg_sync u_busy_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (busy),
    .q     (busy_seen)
  );

  // Scan drives the clear from the other domain's reset pin, as it does every reset
  wire core_ready = test_mode ? core_rst_n : core_alive;

  reg        request_pin;
  reg        started;    // request sent and not yet answered; kept through a core reset
  reg        answered;   // reg_ack owed until reg_req and the answer fall
  reg        acknowledge;
  reg        abort;
  reg        hold_write;
  reg [15:0] hold_addr;
  reg [31:0] hold_wdata;
  reg [31:0] reply;
  wire [31:0] read_data;

  // A core access still running after a port reset keeps the held words in use,
  // so a new request also waits for busy to clear.
  wire begin_request = request_pin & ~started & ~answered & core_ready & ~busy_seen;
  wire complete = started & request & answer_seen & core_ready;
  wire abort_done = started & ~request & core_ready;
  wire status_read = ~hold_write & (hold_addr == STATUS_ADDRESS);
  // reg_ack stays high until the core has dropped its answer, so a port reset
  // never lands between the end of a transfer and the core seeing that end.
  wire answered_next = complete | abort_done | (answered & (request_pin | answer_seen));

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
      request <= 1'b0;
      started <= 1'b0;
      answered <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_pin <= reg_req;
      started <= begin_request | (started & ~complete & ~abort_done);
      answered <= answered_next;
      acknowledge <= core_ready & answered_next;
      if (!core_ready) begin
        request <= 1'b0;
      end else if (begin_request) begin
        request <= 1'b1;
      end else if (answered & ~request_pin) begin
        request <= 1'b0;
      end
    end
  end

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      abort <= 1'b0;
    end else if (abort_done) begin
      abort <= 1'b1;
    end else if (complete & status_read) begin
      abort <= 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (begin_request) begin
      hold_write <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // An aborted access and every write read back as 0
  always @(posedge reg_clk) begin
    if (abort_done) begin
      reply <= 32'd0;
    end else if (complete) begin
      reply <= hold_write ? 32'd0 : (read_data | {27'd0, abort & status_read, 4'd0});
    end
  end

  assign reg_ack = acknowledge;
  assign reg_rdata = reply;

  // CORE SIDE
  wire core_request;
  wire port_alive;

  tsg_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (core_request)
  );

  tsg_sync u_port_alive_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_rst_n),
    .q     (port_alive)
  );

  wire port_ready = test_mode ? reg_rst_n : port_alive;

  reg        issue;
  reg        cut;
  reg        reset_seen;
  reg [31:0] result;

  wire begin_access = core_request & port_ready & ~busy & ~answer;
  wire finish = busy & access_done;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue <= 1'b0;
      busy <= 1'b0;
      cut <= 1'b0;
      answer <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      issue <= begin_access;
      busy <= begin_access | (busy & ~access_done);
      cut <= busy & ~access_done & (cut | ~port_ready);
      reset_seen <= (busy & ~port_ready & ~cut) | (answer & ~port_ready);
      // A request that falls in the cycle before the port reset is seen still
      // raises the answer, which the port reset then clears and reports.
      if (!port_ready) begin
        answer <= 1'b0;
      end else if (finish & ~cut) begin
        answer <= 1'b1;
      end else if (~core_request) begin
        answer <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (finish) begin
      result <= access_rdata;
    end
  end

  assign read_data = result;
  assign access_valid = issue;
  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;
  assign port_reset_seen = reset_seen;

endmodule
