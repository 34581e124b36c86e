# Not a survivor: the second beat of a read never reads its half
193s/| ((read_choice == 2'd2) & (read_position\[0\] != 1'(h)))/| 1'b0/
