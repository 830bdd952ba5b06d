// Entries in use and tokens owed for one queue, with the returns after each reset
module rpe_token_count #(
  parameter int WIDTH    = 7,
  parameter int CAPACITY = 64,
  parameter int SLOTS    = 3
) (
  input  logic               clk,
  input  logic               hold,
  input  logic               reload,
  input  logic [WIDTH-1:0]   used,
  input  logic               drain_rst,
  input  logic               freed,
  input  logic [1:0]         taken,
  output logic [2*SLOTS-1:0] room,
  output logic               token
);

  // The count takes the accepts of a beat (taken) a cycle late, and the
  // checker skips those itself when it reads the room flags. The flags are
  // registers, cleared while held, so they are still clear in the reload cycle.
  logic [WIDTH-1:0]   count;
  logic [WIDTH-1:0]   owed;

  // At the reload the queue's used count already holds the frees of this cycle,
  // so the free pulse seen in the same cycle is not counted again. The reload
  // and the drain reset only select among sums prepared from registers.
  logic [WIDTH-1:0] owed_less;
  logic [WIDTH-1:0] count_run;
  logic [WIDTH-1:0] count_loaded;
  logic [WIDTH-1:0] owed_run;
  logic [WIDTH-1:0] owed_drained;
  logic [WIDTH-1:0] count_next;
  logic [WIDTH-1:0] owed_next;

  always_comb begin
    owed_less    = owed - WIDTH'(owed != '0);
    count_run    = count + WIDTH'(taken) - WIDTH'(freed);
    count_loaded = used + WIDTH'(taken);
    owed_run     = owed_less + WIDTH'(freed);
    owed_drained = owed_less + count + WIDTH'(taken);
    if (reload) begin
      count_next = drain_rst ? '0 : count_loaded;
      owed_next  = drain_rst ? WIDTH'(CAPACITY) : WIDTH'(CAPACITY) - used;
    end else begin
      count_next = drain_rst ? '0 : count_run;
      owed_next  = drain_rst ? owed_drained : owed_run;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      count  <= '0;
      owed   <= '0;
      token  <= 1'b0;
      room   <= '0;
    end else begin
      token <= (owed != '0);
      count <= count_next;
      owed  <= owed_next;
      for (int j = 0; j < 2 * SLOTS; j++) begin
        room[j] <= (count_next < WIDTH'(CAPACITY - j));
      end
    end
  end

  // Simulation may start from any state, so the checks arm at the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (hold) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (hold) checks_armed |->
    (WIDTH + 1)'(count) + (WIDTH + 1)'(taken) + (WIDTH + 1)'(owed) <= (WIDTH + 1)'(CAPACITY));
  assert property (@(posedge clk) disable iff (hold) checks_armed && reload |-> taken == 2'd0);

endmodule
