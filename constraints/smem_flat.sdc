# Flat timing across the levels, read after the top's SDC

# SRAM derates
# The partitions' SDCs derate their SRAMs, which have a typical view alone,
# by 10%. The top's SDC cannot name them, as the top alone holds none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
