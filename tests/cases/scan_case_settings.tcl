set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_out_gate ""
