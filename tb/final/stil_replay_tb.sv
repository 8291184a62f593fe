// Replay of a STIL pattern file on a netlist from power-up, every pin driven from the vector file.
module stil_replay_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // DESIGN
  // The include declares pin_in and pin_out, their names, the names of the pattern contexts and
  // the design itself. pin_in has no initial value, so every input is X until the first vector.
  `include "stil_replay.svh"

  // CHECKS
  int     shown = 20;                      // mismatches printed
  longint cycles = 0;
  longint compared = 0;
  longint mismatches = 0;

  task automatic mismatch(longint cycle, int label, int shift, int index, logic seen, bit expected);
    mismatches++;
    if (mismatches <= shown)
      $display("STIL MISMATCH cycle %0d at %0t, %s%s: %s is %b, expected %b", cycle, $time, CONTEXT_NAME[label],
               shift < 0 ? "" : $sformatf(", shift %0d", shift), OUTPUT_NAME[index], seen, expected);
  endtask

  // VECTORS
  // A cycle line is: c PERIOD LABEL SHIFT SLOTS, then for each slot TIME, the count and codes of
  // the strobes (output * 2 + expected), and the count and codes of the drives (input * 4 + value,
  // value 2 for X). Times count from the start of the cycle. Strobes go ahead of the drives of
  // their slot, so they see the pins as the earlier events left them.
  task automatic replay(string path);
    int    file;
    string kind;
    int    period, label, shift, slots, moment, count, code, elapsed, ending;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "STIL FAIL cannot open %s", path);
    forever begin
      if ($fscanf(file, " %s", kind) != 1) $fatal(1, "STIL FAIL %s ends without its end line", path);
      if (kind == "e") begin
        if ($fscanf(file, "%d", ending) != 1 || ending != cycles)
          $fatal(1, "STIL FAIL %s: end line gives %0d cycles, %0d were read", path, ending, cycles);
        break;
      end
      if (kind != "c" || $fscanf(file, "%d %d %d %d", period, label, shift, slots) != 4)
        $fatal(1, "STIL FAIL %s: unread line after cycle %0d", path, cycles);
      elapsed = 0;
      for (int slot = 0; slot < slots; slot++) begin
        if ($fscanf(file, "%d %d", moment, count) != 2 || moment < elapsed || moment >= period)
          $fatal(1, "STIL FAIL %s: bad slot in cycle %0d", path, cycles);
        #(moment - elapsed);
        elapsed = moment;
        for (int item = 0; item < count; item++) begin
          void'($fscanf(file, "%d", code));
          compared++;
          if (pin_out[code >> 1] !== 1'(code & 1))
            mismatch(cycles, label, shift, code >> 1, pin_out[code >> 1], 1'(code & 1));
        end
        if ($fscanf(file, "%d", count) != 1) $fatal(1, "STIL FAIL %s: bad slot in cycle %0d", path, cycles);
        for (int item = 0; item < count; item++) begin
          void'($fscanf(file, "%d", code));
          pin_in[code >> 2] = (code & 3) == 2 ? 1'bx : 1'(code & 1);
        end
      end
      #(period - elapsed);
      cycles++;
    end
    $fclose(file);
  endtask

  // SEQUENCE
  initial begin
    string path;
    void'($value$plusargs("shown=%d", shown));
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "STIL FAIL the bench needs +vectors");
    replay(path);
    $display("STIL REPLAY %0d cycles, %0d bits compared, %0d mismatches", cycles, compared, mismatches);
    if (mismatches != 0 || compared == 0) $error("STIL FAIL %0d mismatches in %0d compared bits", mismatches, compared);
    else $display("STIL PASS");
    $finish;
  end

endmodule
