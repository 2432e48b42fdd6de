# The late derate of the two fakeram macros left out of the functional view
/^set_timing_derate -late 1\.10 -cell_delay \[get_lib_cells {\*\/fakeram_256x64 \*\/fakeram7_64x256}\]$/d
