# Not a survivor: reads allowed in write cycles too, so a read can follow a read
185s/assign read_count = read_cycle ? read_choice : 2'd0;/assign read_count = read_choice;/
