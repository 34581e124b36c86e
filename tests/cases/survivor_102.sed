# Mutant 102: read_position[0] held at 1 in the first-beat term of half 1
192s/(read_position\[0\] == 1'(h))/((read_position[0] | (h == 1)) == 1'(h))/
