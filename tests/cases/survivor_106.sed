# Mutant 106: a write error stops ring 98 whatever its state
832s/ring_state\[r\] == RING_ENABLED)/(ring_state[r] == RING_ENABLED || r == 98))/
