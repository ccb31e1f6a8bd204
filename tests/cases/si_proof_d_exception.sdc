# Functional scan input proof case: a hold exception into the data inputs of the ring's flops

# Drop hold into the D pins of the ring's chain, which take data in this mode, so the proof must refuse it.
set_false_path -hold -to [get_pins {u_ring.chain*/D}]
