# Mutant 31: ring_back reset to 1
606s/ring_back <= 1'b0;/ring_back <= 1'b1;/
