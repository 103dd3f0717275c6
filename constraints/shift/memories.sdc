# The kit's Liberty limits the macros' A_DOUT load to 6.4e-14 pF, a unit slip for the 0.064 pF that its tables reach.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]
