# Sylph-RPE 100 MHz grade layout additions

# Pad the scan inputs for hold as well
# The first flip-flop of a chain can stand behind a clock gate, whose branch
# arrives up to 0.16 ns after the mean clock arrival that the scan inputs are
# timed from, so the tester's hold at the chain's head needs repair there.
unset_path_exceptions -hold -from [get_ports scan_in*]
