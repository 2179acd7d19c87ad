# SRAM DERATES
# Read after the mode's own constraints in flat runs only. The SRAMs have a typical view only,
# so their arcs carry the wider derate of the partitions' constraints. The top's own runs
# read no SRAM, and there these would match nothing.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
