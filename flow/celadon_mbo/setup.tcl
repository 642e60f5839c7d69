# top settings used by several stages

set level celadon_mbo
set target_utilization 0.63

# signals up to M7, which runs over the shards along the band; M8 and M9 carry supply only
set signal_layers M2-M7
set clock_layers M4-M7

# scan: the top's own four chains; the shards' chains pass through to their pins
set scan_enable scan_en
set scan_in_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_exclude {*sync*}
