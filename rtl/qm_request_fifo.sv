// Request FIFO of one port and output, with a bypass into the head when it is empty.
module qm_request_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Keep occupancy as a thermometer (filled[i] is set while entry i holds a request), so that the head
  // flag comes from a flop and no count is decoded on the allocation path.
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            filled;
  logic [DEPTH-1:0]            last;
  logic [DEPTH-1:0]            next_free;

  // HEAD
  assign head_valid = filled[0] | push_valid;
  assign head_data = filled[0] ? entry[0] : push_data;

  // Prepare the next state for both outcomes of the pop, because the pop arrives late from the
  // arbitration.
  logic                        shift;
  logic [DEPTH-1:0][WIDTH-1:0] entry_popped;
  logic [DEPTH-1:0][WIDTH-1:0] entry_kept;
  logic [DEPTH-1:0]            filled_popped;
  logic [DEPTH-1:0]            filled_kept;

  assign shift = pop & filled[0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i < DEPTH - 1) begin
        last[i] = filled[i] & ~filled[i+1];
      end else begin
        last[i] = filled[i];
      end
      if (i == 0) begin
        next_free[i] = ~filled[i];
      end else begin
        next_free[i] = filled[i-1] & ~filled[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && last[i]) begin
        entry_popped[i] = push_data;
      end else if (i < DEPTH - 1) begin
        entry_popped[i] = entry[i+1];
      end else begin
        entry_popped[i] = entry[i];
      end
      if (push_valid && next_free[i]) begin
        entry_kept[i] = push_data;
      end else begin
        entry_kept[i] = entry[i];
      end
    end
    filled_popped = push_valid ? filled : filled >> 1;
    filled_kept = push_valid ? ((filled << 1) | DEPTH'(1)) : filled;
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
      filled <= '0;
    end else begin
      if (shift) begin
        entry <= entry_popped;
        filled <= filled_popped;
      end else if (!pop) begin
        entry <= entry_kept;
        filled <= filled_kept;
      end
    end
  end

  // INVARIANTS
`ifndef SYNTHESIS
  // Start the checks after seven cycles of reset, because a random start can
  // hold the registered reset low for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != '1) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == '1) begin
      reset_seen <= 1'b1;
    end
  end

  pop_needs_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pop |-> head_valid);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (push_valid && !pop) |-> !filled[DEPTH-1]);
`endif

endmodule
