# Sylph-RPE compact derivative layout additions

# Pad the scan inputs for hold as well
# The chains are stitched by location in the new floorplan, so a chain's first
# flip-flop can stand behind a clock gate, whose branch arrives after the mean
# clock arrival that the scan inputs are timed from.
unset_path_exceptions -hold -from [get_ports scan_in*]
