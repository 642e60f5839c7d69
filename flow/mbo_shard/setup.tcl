# shard settings used by several stages

set level mbo_shard

set target_utilization 0.63
set core_margin 1.08

# signals up to M6, pins on M5 at the inner (south) edge
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# scan
set scan_enable scan_en
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_exclude {*sync*}
