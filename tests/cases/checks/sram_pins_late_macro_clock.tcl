# 300 fF on the net that clocks tag macro 1, as if its clock buffer stood far away, so its clock comes late.
# Ideal clocks leave the clock net out, so only a check on propagated clocks sees its output paths fail.
set pin [get_pins u_line_cache.u_tag_ram_1.u_macro/clk]
set_load 300 [get_nets -of_objects $pin]
