set scan_ports {{scan_in[1] scan_out[1]}}
set scan_out_gate ""
set slice_master case_block
