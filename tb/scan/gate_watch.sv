// Clock gate watch: the gated clock pulses when its enable or test enable is high, and the stage behind it loads or holds.
module gate_watch #(
  parameter string NAME = "",
  parameter int    W    = 1
) (
  input logic         clk,
  input logic         en,
  input logic         test_en,
  input logic         gclk,
  input logic [W-1:0] d,                  // what the stage loads when clocked
  input logic [W-1:0] q
);

  int          pulses = 0;
  int          checked = 0;
  int          open_cycles = 0;
  int          shift_cycles = 0;
  int          misses = 0;
  bit          open_expected;
  bit          armed = 1'b0;
  int          pulses_before;
  logic [W-1:0] d_before;
  logic [W-1:0] q_before;

  always @(posedge gclk) pulses <= pulses + 1;

  // The gate's latch holds the enables of the low phase, which are still in place at the edge.
  always @(posedge clk) begin
    open_expected = (en === 1'b1) || (test_en === 1'b1);
    pulses_before = pulses;
    d_before = d;
    q_before = q;
    armed = !$isunknown({en, test_en, d, q});
  end

  always @(negedge clk) begin
    if (armed) begin
      checked++;
      open_cycles += int'(open_expected);
      shift_cycles += int'(test_en === 1'b1);
      if ((pulses - pulses_before) != int'(open_expected) ||
          q !== (open_expected ? d_before : q_before)) begin
        misses++;
        if (misses <= 3)
          $error("%s: enable %b test enable %b, %0d clock pulses, stage %h from %h (loads %h)", NAME,
                 en, test_en, pulses - pulses_before, q, q_before, d_before);
      end
    end
  end

  final $display("PROBE gate %s: %0d cycles, %0d open, %0d in shift, %0d misses", NAME, checked,
                 open_cycles, shift_cycles, misses);

endmodule
