# Not a survivor: the request bus may change before the slice takes the request
/assume (request_valid && request_op == op_before && request_ring == ring_before);/d
