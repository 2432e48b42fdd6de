# A long route on one address bit of op-slot macro 5, as if the macro had been placed far from its
# collar: 600 fF on the net that drives the pin.
set pin [get_pins u_line_cache.u_slot_ram_05.u_macro/addr_in[2]]
set_load 600 [get_nets -of_objects $pin]
