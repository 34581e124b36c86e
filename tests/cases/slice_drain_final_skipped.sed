# Not a survivor: the disable of a ring with a write error since its enable leaves it Draining
628s/| (issue_request & request_phase == REQUEST_DISABLE);/| (issue_request \& request_phase == REQUEST_DISABLE \& ~ring_failed[pending_ring]);/
