# top placement: chains stitched on a first placement, then timed placement and repair

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/celadon_mbo/setup.tcl
source flow/celadon_mbo/fences.tcl
open_stage $level pdn repair
set_routing_layers -signal $signal_layers -clock $clock_layers

# The strip's rows next to u_shard2's pin edge take its pin wires and the
# south channel's drivers and receivers. Filled to 65 to 83% there, against
# 36% over the whole strip, they held 11,123 of the detailed route's 14,909
# violations in their 20 um (trial top-co), so the global placement keeps
# their density down. The legalizer takes such a cap for a full blockage, so
# it goes before the first legalization.
set strip_box [lindex [[[ord::get_db_block] findRegion strip] getBoundaries] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strip_south [expr {double([$strip_box yMin]) / $dbu}]
create_blockage -region [list 0 $strip_south [expr {double([$strip_box xMax]) / $dbu}] [expr {$strip_south + 20}]] \
    -max_density 45

# a quick placement for the chains only
global_placement -density 0.6 -skip_io
scan_stitch $scan_in_ports $scan_out_ports

# The timed placement adds no buffers of its own: they would belong to no
# fence, and the only rows outside the fences are the channels.
global_placement -timing_driven -density 0.6 -skip_initial_place -keep_resize_below_overflow 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
buffer_ports
align_feed_stages south_end 3

# The channels are fenced after the timed placement, and their fences then
# take only the repeaters below.
channel_fence north_channel u_shard0 u_shard1 {}
channel_fence south_channel u_shard2 u_shard3 {}
adopt_loose_cells
detailed_placement

# The feed stages moved under their pins after the stitch, so the chains'
# runs in the south end are put in order along it. In CI's build of commit
# bc532a9 (run top-ch), 954 of their 1,552 hops there ran over 20 um, 58 mm
# in all, and the global route had 7,165 gcell edges short along the end;
# in order, 165 were short and the route ended with 11,455 violations
# against 54,611 (run top-ci).
scan_order_region $scan_in_ports south_end

# repeaters in the channels for the wires between the strip and the band's ends,
# found on legal places, with their drivers
channel_repeaters u_shard0 u_shard1 north_channel BUFx24_ASAP7_75t_L
channel_repeaters u_shard2 u_shard3 south_channel BUFx24_ASAP7_75t_L

# own drivers for the reset pin toward both ends and for tready toward the strip
foreach port {rst_n feed0_tready feed1_tready} {
    port_branches $port BUFx24_ASAP7_75t_L
}

# a stage in the channel at each pin of the far shards whose wire crosses
# the near shard to the strip
shard_pin_stages u_shard0 u_shard1 north_channel BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
shard_pin_stages u_shard3 u_shard2 south_channel BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
crossing_receivers north_channel BUFx6f_ASAP7_75t_L
crossing_receivers south_channel BUFx6f_ASAP7_75t_L
estimate_parasitics -placement

# Wires up to a shard's length stay whole, because no repeater can stand
# over a shard; scan_en, held by case analysis, gets its buffer tree too.
lassign [master_size mbo_shard] shard_width shard_height
set max_wire [expr {ceil($shard_height) + 10}]
repair_design -max_wire_length $max_wire -case_ports
adopt_loose_cells
detailed_placement
repair_timing -setup -setup_margin 0
adopt_loose_cells
detailed_placement
check_placement

estimate_parasitics -placement
read_constraints $level func
report_stage $level place

# worst path of each port interface
set ports_report build/$level/reports/place.ports.rpt
file delete $ports_report
foreach {from to} {
    {feed0_tready feed1_tready} {}
    {} {feed0_* feed1_*}
    {ev_tvalid ev_tdata*} {}
    {} ev_tready
    rst_n {}
    {scan_in*} {}
    {} {scan_out*}
} {
    set ends {}
    if {$from ne ""} { lappend ends -from [get_ports $from] }
    if {$to ne ""} { lappend ends -to [get_ports $to] }
    report_checks {*}$ends -path_delay max -fields {fanout cap} >> $ports_report
}

save_stage $level place
