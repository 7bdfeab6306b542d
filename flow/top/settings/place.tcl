# Top placement settings

set place_density 0.85

# Hold the spine's east end, beside the store region, to a partial density
set place_east_end_width 60.0
set place_east_end_density 50
set place_dispatcher_cells u_dispatcher.*

# Pin the dispatcher's registers two cell widths apart, since at one width they filled the spine's west end and global routing detoured around it
set place_dispatcher_pitch 3.24
set place_west_end_width 60.0
set place_west_end_density 60
set place_spine_middle_cells {carrier_start_middle* 0.5 carrier_last_middle* 0.6}
set place_fabric_reset_cells u_fabric_reset_sync.*
set place_repair_timing 1
set place_repair_flavours {LVT}
set place_max_wire_length 200
set place_setup_margin 0

# Give the scan enable a tree of its own, at most 24 loads a buffer
set place_scan_enable_cell BUFx12f_ASAP7_75t_R
set place_scan_enable_fanout 24
