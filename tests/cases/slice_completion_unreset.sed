# Not a survivor: reset loads the completion register from its input
1013s/cpl_valid <= 1'b0;/cpl_valid <= complete_valid;/
