# Tag macro 1 takes its clock 120 ps after its neighbours, as if its clock buffer stood far away.
# Ideal clocks leave the delay out, so only a check on propagated clocks sees its output paths fail.
set pin [get_pins u_line_cache.u_tag_ram_1.u_macro/clk]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_annotated_delay -net -rise -from $driver -to $pin 120
set_annotated_delay -net -fall -from $driver -to $pin 120
