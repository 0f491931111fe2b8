// Branch conditions of the head queue that no input sequence reaches after reset.
module head_fifo_reach #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop
);

  // START IN RESET

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || !rst_n);
  end

  // QUEUE

  logic             head_valid;
  logic [WIDTH-1:0] head_data;

  head_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // UNREACHED BRANCHES

  // The stored words always sit behind a valid head, so the idle case never loads the head
  // from the store. A push with words stored always goes to the store.
  logic idle_read_from_store;
  logic idle_count_down;
  logic take_count_up;

  assign idle_read_from_store = u_fifo.idle_from_store;
  assign idle_count_down = !(u_fifo.idle_push && !u_fifo.idle_from_store)
                           && (u_fifo.idle_from_store && !u_fifo.idle_push);
  assign take_count_up = u_fifo.take_push && !u_fifo.take_from_store;

`ifdef REACH
  // Branches that the bench does reach, so the free inputs are known to drive the queue.
  always_comb begin
    cover (u_fifo.stored == DEPTH - 1 && head_valid);
    cover (u_fifo.taking && u_fifo.take_from_store && u_fifo.take_push);
    cover (u_fifo.idle_push && !u_fifo.idle_from_store);
    cover (u_fifo.take_from_store && !u_fifo.take_push);
  end
`else
  always_comb begin
    assert (!idle_read_from_store);   // line 66, then arm
    assert (!idle_count_down);        // line 68, then arm
    assert (!take_count_up);          // line 78, then arm
  end
`endif

endmodule
