// FIFO with its head in a register and the other entries in clock-gated storage.
module ack_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4                  // entries, head included, at least 2
) (
  input  logic             clk,
  input  logic             clear,          // synchronous, drops every entry
  input  logic             scan_en,
  input  logic             push,           // never while full
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,            // only while head_valid
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int STORE = DEPTH - 1;
  localparam int AW    = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int CW    = $clog2(STORE + 1);

  logic [AW-1:0] write_pointer;
  logic [AW-1:0] read_pointer;
  logic [CW-1:0] stored;
  logic [CW-1:0] stored_next;
  logic          head_next;
  logic          from_store;
  logic          from_push;
  logic          store_push;
  logic          store_pop;
  logic          head_load;

  // MOVES
  // The head is refilled from storage, or straight from push when storage is
  // empty, so the head never waits behind an empty store.
  assign from_store = pop && (stored != '0);
  assign from_push  = push && (!head_valid || (pop && (stored == '0)));
  assign store_push = push && !from_push;
  assign store_pop  = from_store;
  assign head_load  = from_store || from_push;

  assign stored_next = stored + CW'(store_push) - CW'(store_pop);
  assign head_next   = head_load || (head_valid && !pop);

  // POINTERS AND FLAGS
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
      full          <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == AW'(STORE - 1)) ? '0 : write_pointer + AW'(1);
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == AW'(STORE - 1)) ? '0 : read_pointer + AW'(1);
      end
      stored     <= stored_next;
      head_valid <= head_next;
      full       <= head_next && (stored_next == CW'(STORE));
    end
  end

  // STORAGE
  // Each entry is loaded through its own clock gate, so it needs no hold
  // multiplexer.
  logic [STORE-1:0][WIDTH-1:0] data;

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    cg_wrap u_cg (
      .clk       (clk),
      .en        (store_push && (write_pointer == AW'(i))),
      .test_en   (scan_en),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign data[i] = data_q;
  end

  // HEAD
  logic head_clk;

  cg_wrap u_cg_head (
    .clk       (clk),
    .en        (head_load),
    .test_en   (scan_en),
    .gclk      (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= from_store ? data[read_pointer] : push_data;
  end

endmodule
