# Mutant 97: landing_position loaded when no beat is read
305s/if (read_first) begin/if (!read_first) begin/
