# Shift proof case: a hold exception into the scan inputs of the ring's flops

# Drop hold into the SI pins of the ring's chain, which shift, so the proof must refuse it.
set_false_path -hold -to [get_pins {u_ring.chain*/SI}]
