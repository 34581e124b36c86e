# Mutant 7: bit 0 of the VLAN bound of ports_fit held at 1
58s/ihl <= (vlan ? 4'd10 : 4'd11);/ihl <= ((vlan ? 4'd10 : 4'd11) | 4'd1);/
