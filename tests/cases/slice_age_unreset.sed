# Not a survivor: reset leaves the completion ages as they are
826s/ring_age <= '0;/ring_age <= ring_age;/
