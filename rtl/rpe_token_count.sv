// Entries in use and tokens owed for one queue, with the returns after each reset
module rpe_token_count #(
  parameter int WIDTH    = 7,
  parameter int CAPACITY = 64,
  parameter int SLOTS    = 3
) (
  input  logic             clk,
  input  logic             hold,
  input  logic             reload,
  input  logic [WIDTH-1:0] used,
  input  logic             drain_rst,
  input  logic             freed,
  input  logic [1:0]       taken,
  output logic [SLOTS-1:0] room,
  output logic             token
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] owed;

  // room for the slots of one beat
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      room[j] = !hold && !reload && (count < WIDTH'(CAPACITY - j));
    end
  end

  // At the reload the queue's used count already holds the frees of this cycle,
  // so the free pulse seen in the same cycle is not counted again.
  logic [WIDTH-1:0] count_base;
  logic [WIDTH-1:0] owed_base;
  logic             freed_now;

  assign count_base = reload ? used : count;
  assign owed_base  = reload ? WIDTH'(CAPACITY) - used : owed;
  assign freed_now  = freed && !reload;

  always_ff @(posedge clk) begin
    if (hold) begin
      count <= '0;
      owed  <= '0;
      token <= 1'b0;
    end else begin
      token <= (owed != '0);
      if (drain_rst) begin
        count <= '0;
        owed  <= owed_base - WIDTH'(owed != '0) + count_base;
      end else begin
        count <= count_base + WIDTH'(taken) - WIDTH'(freed_now);
        owed  <= owed_base - WIDTH'(owed != '0) + WIDTH'(freed_now);
      end
    end
  end

  assert property (@(posedge clk) disable iff (hold) count + owed <= WIDTH'(CAPACITY));
  assert property (@(posedge clk) disable iff (hold) drain_rst |-> taken == 2'd0);

endmodule
