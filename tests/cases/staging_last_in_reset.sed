# Not a survivor: every beat read in reset is marked as a last beat
268s/landing_last\[0\] <= first_is_end;/landing_last[0] <= first_is_end | reset;/
