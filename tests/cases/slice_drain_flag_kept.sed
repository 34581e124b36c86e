# Not a survivor: a write error during a drain leaves the drain flag as it was
1438s/drain_stopped <= 1'b1;/drain_stopped <= drain_stopped;/
