# The router's repairs buffer the wires over and into hardened blocks against coupling from
# switching neighbours, a check that neither the specification nor the sign-off limits ask
# for. At the top nearly every transport wire crosses a partition, and these cures added
# about 30,000 buffers at global routing (RSZ-9972, 21,361 nets), which crowded the rows in
# front of the partitions. They are turned off.
set_signoff_parts -noise_cures 0
