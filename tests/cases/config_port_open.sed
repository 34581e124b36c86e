# Not a survivor: the port takes beats while a request runs, so its fields can change under the slice
128s/port_ready <= 1'b0;/port_ready <= 1'b1;/
