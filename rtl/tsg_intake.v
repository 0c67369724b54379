// Command port, command checks, tag bitmap and the ten-command buffer.
module tsg_intake (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         cmd_valid,
  output        cmd_ready,
  input  [71:0] cmd_data,
  input         halt,
  output        command_valid,
  output [4:0]  command_tag,
  output [47:0] command_lba,
  output [15:0] command_count,
  output        command_write,
  input         command_pop,
  input         release_valid,
  input  [4:0]  release_tag,
  input         free_valid,
  input  [4:0]  free_tag,
  output [31:0] tags_in_use,
  output        refuse_valid,
  output [2:0]  refuse_code,
  output [4:0]  refuse_tag,
  output        idle
);

  localparam [2:0] CODE_PARITY = 3'd1;
  localparam [2:0] CODE_TAG    = 3'd2;
  localparam [2:0] CODE_COUNT  = 3'd3;

  // PORT FLOPS
  reg         port_valid;
  reg  [71:0] port_data;
  reg         ready;
  reg         ready_before;  // cmd_ready in the cycle that port_valid was sampled

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      port_valid <= cmd_valid;
      ready_before <= ready;
    end
  end

  always @(posedge clk) begin
    port_data <= cmd_data;
  end

  // CHECKS
  reg  [31:0] in_use;
  reg  [3:0]  stored;        // commands in the skid buffer and the FIFO

  wire        transfer = port_valid & ready_before;
  wire [4:0]  check_tag = port_data[4:0];
  wire        parity_low_ok = ~(^{port_data[70], port_data[34:0]});
  wire        parity_high_ok = ~(^{port_data[71], port_data[69:35]});
  wire        parity_ok = parity_low_ok & parity_high_ok;
  wire        tag_busy = in_use[check_tag];
  wire        count_zero = (port_data[68:53] == 16'd0);
  wire        accept = transfer & parity_ok & ~tag_busy & ~count_zero;
  wire        refuse = transfer & ~accept;
  wire [2:0]  code = ~parity_ok ? CODE_PARITY : (tag_busy ? CODE_TAG : CODE_COUNT);

  reg         refuse_pulse;
  reg  [2:0]  refuse_code_reg;
  reg  [4:0]  refuse_tag_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refuse_pulse <= 1'b0;
    end else begin
      refuse_pulse <= refuse;
    end
  end

  always @(posedge clk) begin
    if (refuse) begin
      refuse_code_reg <= code;
      refuse_tag_reg <= check_tag;
    end
  end

  // TAG BITMAP
  // A tag is checked against the bitmap as it stands after the edge of its transfer, so a release at that edge still counts as in use.
  wire [31:0] set_mask = accept ? (32'd1 << check_tag) : 32'd0;
  wire [31:0] release_mask = release_valid ? (32'd1 << release_tag) : 32'd0;
  wire [31:0] free_mask = free_valid ? (32'd1 << free_tag) : 32'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= 32'd0;
    end else begin
      in_use <= (in_use | set_mask) & ~release_mask & ~free_mask;
    end
  end

  // SKID BUFFER
  reg  [1:0]  skid_count;
  reg  [69:0] skid_head;
  reg  [69:0] skid_tail;
  reg  [3:0]  fifo_count;

  wire        fifo_full = fifo_count[3];
  wire        move = (skid_count != 2'd0) & ~fifo_full;
  wire [1:0]  skid_left = skid_count - {1'b0, move};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_left + {1'b0, accept};
    end
  end

  always @(posedge clk) begin
    if (accept & (skid_left == 2'd0)) begin
      skid_head <= port_data[69:0];
    end else if (move) begin
      skid_head <= skid_tail;
    end
  end

  always @(posedge clk) begin
    if (accept & (skid_left == 2'd1)) begin
      skid_tail <= port_data[69:0];
    end
  end

  // COMMAND FIFO
  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  wire [559:0] fifo_words;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'b00, move};
      read_pointer <= read_pointer + {2'b00, command_pop};
      fifo_count <= fifo_count + {3'b000, move} - {3'b000, command_pop};
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [69:0] word;

      tsg_clkgate u_gate (
        .clk         (clk),
        .enable      (move & (write_pointer == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= skid_head;
      end

      assign fifo_words[entry * 70 +: 70] = word;
    end
  endgenerate

  wire [69:0] head = fifo_words[read_pointer * 70 +: 70];

  // READY
  // Ready is registered and must allow for a transfer at the coming edge, so it stays high only while one more command fits after that one.
  wire [3:0]  stored_next = stored + {3'b000, accept} - {3'b000, command_pop};
  wire [4:0]  committed = {1'b0, stored_next} + {4'd0, ready};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 4'd0;
      ready <= 1'b0;
    end else begin
      stored <= stored_next;
      ready <= ~halt & (committed <= 5'd9);
    end
  end

  // OUTPUTS
  assign cmd_ready = ready;
  assign command_valid = (fifo_count != 4'd0);
  assign command_tag = head[4:0];
  assign command_lba = head[52:5];
  assign command_count = head[68:53];
  assign command_write = head[69];
  assign tags_in_use = in_use;
  assign refuse_valid = refuse_pulse;
  assign refuse_code = refuse_code_reg;
  assign refuse_tag = refuse_tag_reg;
  assign idle = ~transfer & (stored == 4'd0);

endmodule
