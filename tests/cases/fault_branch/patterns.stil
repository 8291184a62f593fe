STIL 1.0;

Header {
  Title "fault_branch stuck-at patterns";
  Source "written by hand for the fault sample case";
}

Signals {
  "clk" In; "tck" In; "scan_en" In; "a" In; "b" In;
  "scan_in[0]" In { ScanIn; }
  "y" Out;
  "scan_out[0]" Out { ScanOut; }
}

SignalGroups {
  "_clk" = '"clk"';
  "_tck" = '"tck"';
  "_in" = '"scan_en" + "scan_in[0]" + "a" + "b"';
  "_out" = '"y" + "scan_out[0]"';
  "_si" = '"scan_in[0]"';
  "_so" = '"scan_out[0]"';
  "_pi" = '"a" + "b"';
  "_po" = '"y"';
}

Timing {
  WaveformTable "_tap_" {
    Period '100ns';
    Waveforms {
      "_in" { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }
      "_clk" { 0 { '0ns' D; } }
      "_tck" { 0 { '0ns' D; } P { '0ns' D; '50ns' U; '90ns' D; } }
      "_out" { X { '0ns' X; } L { '0ns' X; '40ns' L; } H { '0ns' X; '40ns' H; } }
    }
  }
  WaveformTable "_test_" {
    Period '10ns';
    Waveforms {
      "_in" { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }
      "_tck" { 0 { '0ns' D; } }
      "_clk" { 0 { '0ns' D; } P { '0ns' D; '6ns' U; '9ns' D; } }
      "_out" { X { '0ns' X; } L { '0ns' X; '2ns' L; } H { '0ns' X; '2ns' H; } }
    }
  }
}

PatternBurst "_burst_" { PatList { "_pattern_"; } }
PatternExec { PatternBurst "_burst_"; }

Procedures {
  "load_unload" {
    W "_test_";
    V { "_in" = 1000; "_clk" = 0; "_tck" = 0; "_out" = XX; }
    Shift { V { "_si" = #; "_so" = #; "_clk" = P; } }
  }
  "capture" {
    W "_test_";
    V { "_pi" = ##; "_po" = #; "_so" = #; "scan_en" = 0; "_clk" = P; }
  }
}

MacroDefs {
  "test_setup" {
    W "_test_";
    V { "_in" = 0000; "_clk" = 0; "_tck" = 0; "_out" = XX; }
  }
}

Pattern "_pattern_" {
  W "_test_";
  "setup": Macro "test_setup";
  "chain_test": Call "load_unload" { "scan_in[0]" = 001100; "scan_out[0]" = XXLLHH; }
  "pattern 1": Call "load_unload" { "scan_in[0]" = 11; "scan_out[0]" = XX; }
  "pattern 1": Call "capture" { "_pi" = 10; "_po" = L; "_so" = L; }
  "pattern 2": Call "load_unload" { "scan_in[0]" = 00; "scan_out[0]" = HH; }
  "pattern 2": Call "capture" { "_pi" = 01; "_po" = H; "_so" = L; }
  "end": Call "load_unload" { "scan_in[0]" = 00; "scan_out[0]" = HL; }
}
