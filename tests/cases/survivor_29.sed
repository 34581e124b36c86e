# Mutant 29: ring_back reset to 1
595s/ring_back <= 1'b0;/ring_back <= 1'b1;/
