# The shift view's setup budget of the core inputs, 5 ps over the SDC's 5000 ps
s/^\(set_input_delay {\*}\$core -max\) 5000 \(\$core_inputs\)$/\1 5005 \2/
