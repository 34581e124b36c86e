# Not a survivor: the VLAN bound of ports_fit lowered to 9, which drops ports at IHL 10
58s/(vlan ? 4'd10 : 4'd11)/(vlan ? 4'd9 : 4'd11)/
