# SRAM DERATE
# The partition's SDC carries this derate, and the flat netlist holds its SRAMs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PARTITION CONFIGURATION PORTS
# The func SDC gives the broadcast its three cycles with the partitions' pins as endpoints. Flat, those are hierarchical pins, which no path ends on, so the same exceptions pass through them to the SRAM and table registers inside. The shift SDC has no such exception, and its scan clock has another name.
if {[llength [get_clocks -quiet clk]] > 0} {
    set broadcast [get_pins {u_port*/cfg_wr_data[*] u_port*/cfg_wr_index[*] u_port*/cfg_wr_target[*]}]
    set_multicycle_path -setup 3 -through $broadcast
    # Hold goes back to the launch edge, since the broadcast does not change until the write is done.
    set_multicycle_path -hold 2 -through $broadcast
}
