// Register ring node on clk_ring. Words are taken into a port register and
// leave through the output multiplexer in the next cycle. A frame for another
// node, or one already answered, is passed on. A frame addressed here is taken
// off the ring, executed in the register's home domain through a toggle
// handshake and sent on with done set once the answer is back. The answer
// waits for an idle input cycle, and words that arrive while its data word
// goes out are held back one cycle in the hold register, up to the next cycle
// with nothing to pass on.
module rpe_ring (
  input  logic             clk_ring,
  input  logic             ring_rst,
  input  logic             ring_in_valid,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,

  // home domain resets: clk_lnk, clk_mem, clk_fab
  input  logic [2:0]       domain_rst,

  // handshake with the home domains
  output logic [2:0]       req_toggle,
  output logic [2:0]       req_write,
  output logic [3:0]       req_index,
  output logic [31:0]      req_wdata,
  input  logic [2:0]       ack_toggle,
  input  logic [2:0]       resp_error,
  input  logic [2:0][31:0] resp_data
);

  localparam int WRITE_BIT = 31;
  localparam int DONE_BIT  = 30;
  localparam int ERROR_BIT = 29;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ISSUE,
    BUSY,
    SEND_COMMAND,
    SEND_DATA
  } state_t;

  state_t      state;
  logic        hold_valid;
  logic [31:0] hold_data;

  // domain resets and acknowledges seen on clk_ring
  logic [2:0] domain_rst_seen;
  logic [2:0] ack_seen;
  logic [2:0] pending;

  for (genvar d = 0; d < 3; d++) begin : g_domain
    rpe_sync u_rst_sync (
      .clk (clk_ring),
      .rst (1'b0),
      .d   (domain_rst[d]),
      .q   (domain_rst_seen[d])
    );

    rpe_sync u_ack_sync (
      .clk (clk_ring),
      .rst (1'b0),
      .d   (ack_toggle[d]),
      .q   (ack_seen[d])
    );
  end

  assign pending = req_toggle ^ ack_seen;

  // port register
  // The pins go straight into flops, so every word is taken at exactly one
  // edge. The outputs are decoded from registers rather than registered
  // again, which keeps a passing word at one cycle through the node.
  logic        port_valid;
  logic [31:0] port_data;

  always_ff @(posedge clk_ring) begin
    port_valid <= ring_in_valid;
    port_data  <= ring_in_data;
  end

  // input framing
  // After reset, words are dropped up to the first idle input cycle, so a
  // frame cut by the reset is never taken for a new one.
  logic drop;
  logic expect_data;
  logic in_word;
  logic in_command;
  logic in_data;

  assign in_word    = port_valid & ~drop;
  assign in_command = in_word & ~expect_data;
  assign in_data    = in_word & expect_data;

  always_ff @(posedge clk_ring) begin
    drop <= ring_rst | (drop & port_valid);
    if (ring_rst) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= in_command;
    end
  end

  // command decode
  logic [4:0] in_hops;
  logic       for_here;
  logic       take_command;
  logic       take_data;
  logic       refuse;
  logic       forward;

  assign in_hops      = port_data[28:24];
  assign for_here     = ~port_data[DONE_BIT] & (in_hops == 5'd0);
  assign take_command = in_command & for_here & (state == IDLE);
  assign refuse       = in_command & for_here & (state != IDLE);
  assign take_data    = in_data & (state == DATA);
  assign forward      = in_word & ~take_command & ~take_data;

  // A frame for this node that arrives while an access is executing is
  // refused: it goes on with done and error set and is not executed.
  logic [31:0] forward_word;

  always_comb begin
    forward_word = port_data;
    if (in_command & (in_hops != 5'd0)) begin
      forward_word[28:24] = in_hops - 5'd1;
    end
    if (refuse) begin
      forward_word[DONE_BIT]  = 1'b1;
      forward_word[ERROR_BIT] = 1'b1;
    end
  end

  // target decode
  logic [31:0] command;
  logic [31:0] data;
  logic        error_found;
  logic [7:0]  address;
  logic [2:0]  target;
  logic        unmapped;
  logic        target_rst;
  logic        target_done;
  logic        issue;

  assign address     = command[7:0];
  assign target[0]   = (address[7:4] == 4'h0) & (address[3:0] <= 4'd8);
  assign target[1]   = address[7:2] == 6'b010000;
  assign target[2]   = address[7:1] == 7'b1000000;
  assign unmapped    = ~|target;
  assign target_rst  = |(target & domain_rst_seen);
  assign target_done = ~|(target & pending);

  // The crossing registers are shared by the domains, so a request starts
  // only when no handshake is pending, which after a ring reset may take a
  // few cycles.
  assign issue = (state == ISSUE) & ~ring_rst & ~unmapped & ~target_rst & ~|pending;

  // access sequence
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_command) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (take_data) begin
            state <= ISSUE;
          end else begin
            state <= SEND_COMMAND;
          end
        end
        ISSUE: begin
          if (unmapped | target_rst) begin
            state <= SEND_COMMAND;
          end else if (issue) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (target_done) begin
            state <= SEND_COMMAND;
          end
        end
        SEND_COMMAND: begin
          if (~forward) begin
            state <= SEND_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // frame under execution
  always_ff @(posedge clk_ring) begin
    if (take_command) begin
      command     <= port_data;
      error_found <= 1'b0;
    end

    if (take_data) begin
      data <= port_data;
    end

    // frame cut short: answered with an error, nothing executed
    if ((state == DATA) & ~take_data) begin
      error_found <= 1'b1;
      data        <= '0;
    end

    if ((state == ISSUE) & (unmapped | target_rst)) begin
      error_found <= 1'b1;
      if (~command[WRITE_BIT]) begin
        data <= '0;
      end
    end

    if ((state == BUSY) & target_done) begin
      error_found <= |(target & resp_error);
      if (~command[WRITE_BIT]) begin
        data <= ({32{target[0]}} & resp_data[0])
              | ({32{target[1]}} & resp_data[1])
              | ({32{target[2]}} & resp_data[2]);
      end
    end
  end

  // Crossing registers, outside the ring reset so that a request already
  // handed to a domain completes with stable data. They take a defined value
  // only while the ring and that domain are both in reset. Any request that
  // this creates is answered by the domain in reset, or, if the domain has
  // just left it, performed as a harmless read.
  always_ff @(posedge clk_ring) begin
    if (issue) begin
      req_toggle <= req_toggle ^ target;
      req_write  <= {3{command[WRITE_BIT]}};
      req_index  <= address[3:0];
      req_wdata  <= data;
    end

    for (int d = 0; d < 3; d++) begin
      if (ring_rst & domain_rst_seen[d]) begin
        req_toggle[d] <= 1'b0;
        req_write[d]  <= 1'b0;
      end
    end
  end

  // output multiplexer and hold register
  logic [31:0] answer;

  always_comb begin
    answer            = command;
    answer[DONE_BIT]  = 1'b1;
    answer[ERROR_BIT] = error_found;
  end

  always_comb begin
    if (ring_rst) begin
      ring_out_valid = 1'b0;
      ring_out_data  = '0;
    end else if (hold_valid | (state == SEND_DATA)) begin
      ring_out_valid = 1'b1;
      ring_out_data  = hold_valid ? hold_data : data;
    end else if (forward) begin
      ring_out_valid = 1'b1;
      ring_out_data  = forward_word;
    end else if (state == SEND_COMMAND) begin
      ring_out_valid = 1'b1;
      ring_out_data  = answer;
    end else begin
      ring_out_valid = 1'b0;
      ring_out_data  = '0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      hold_valid <= 1'b0;
    end else if (hold_valid | (state == SEND_DATA)) begin
      hold_valid <= forward;
    end
  end

  always_ff @(posedge clk_ring) begin
    hold_data <= forward_word;
  end

endmodule
