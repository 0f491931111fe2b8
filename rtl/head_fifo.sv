// First-in first-out queue whose head is a register, so the head can drive a port directly.
module head_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4      // head included, at least 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  // The caller keeps count of the free entries, so a push never meets a full queue.

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    taking;
  logic                    store_push;
  logic [WIDTH-1:0]        entry [STORE];

  // The pop arrives late from a port, so every next state is formed for both
  // of its outcomes first and the pop only selects between them.
  logic                    idle_open;
  logic                    idle_from_store;
  logic                    idle_from_push;
  logic                    idle_push;
  logic                    take_from_store;
  logic                    take_from_push;
  logic                    take_push;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS:0]   stored_up;
  logic [POINTER_BITS:0]   stored_down;
  logic                    idle_valid;
  logic                    take_valid;
  logic [POINTER_BITS-1:0] idle_write_pointer;
  logic [POINTER_BITS-1:0] idle_read_pointer;
  logic [POINTER_BITS:0]   idle_stored;
  logic [POINTER_BITS-1:0] take_write_pointer;
  logic [POINTER_BITS-1:0] take_read_pointer;
  logic [POINTER_BITS:0]   take_stored;

  assign taking = pop && head_valid;

  assign write_next = (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
  assign read_next = (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
  assign stored_up = stored + 1'b1;
  assign stored_down = stored - 1'b1;

  // No pop: the head opens only when empty
  assign idle_open = !head_valid;
  assign idle_from_store = idle_open && (stored != '0);
  assign idle_from_push = idle_open && (stored == '0) && push;
  assign idle_push = push && !idle_from_push;
  assign idle_valid = idle_open ? (idle_from_store || idle_from_push) : head_valid;
  assign idle_write_pointer = idle_push ? write_next : write_pointer;
  assign idle_read_pointer = idle_from_store ? read_next : read_pointer;
  assign idle_stored = (idle_push && !idle_from_store) ? stored_up
                     : (idle_from_store && !idle_push) ? stored_down
                     : stored;

  // Pop: the head always opens
  assign take_from_store = (stored != '0);
  assign take_from_push = (stored == '0) && push;
  assign take_push = push && !take_from_push;
  assign take_valid = take_from_store || take_from_push;
  assign take_write_pointer = take_push ? write_next : write_pointer;
  assign take_read_pointer = take_from_store ? read_next : read_pointer;
  assign take_stored = (take_push && !take_from_store) ? stored_up
                     : (take_from_store && !take_push) ? stored_down
                     : stored;

  assign store_push = taking ? take_push : idle_push;

  // HEAD REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= taking ? take_valid : idle_valid;
    end
  end

  // The next head word is chosen without the pop, so a ready input that
  // arrives late in the cycle only opens the head register's enable.
  logic [WIDTH-1:0] next_head;

  assign next_head = (stored != '0) ? entry[read_pointer] : push_data;

  // The head loads only a word that becomes valid, so an empty queue keeps
  // its last word and never takes an unwritten entry or an idle input.
  logic head_load;

  assign head_load = taking ? take_valid : (idle_from_store || idle_from_push);

  // The head is reset so that the marks beside valid are never unknown at the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_load) begin
      head_data <= next_head;
    end
  end

  // STORE POINTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= taking ? take_write_pointer : idle_write_pointer;
      read_pointer <= taking ? take_read_pointer : idle_read_pointer;
      stored <= taking ? take_stored : idle_stored;
    end
  end

  // STORE ENTRIES

  for (genvar n = 0; n < STORE; n++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (store_push && (write_pointer == POINTER_BITS'(n))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[n] = value;
  end

endmodule
