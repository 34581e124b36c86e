# Not a survivor: the head skips an entry at every pop
321s/output_position + 1'b1/output_position + 2'd2/
