# Not a survivor: write errors may reach ring 98 while it is Disabled
/assume (ring_state\[RING\] != RING_DISABLED);/d
