# Lower the clock-path transition limit to 30 ps, under the slew at the
# leaves of the tree. The line is added where the constraints have none.
/^set_max_transition .*-clock_path/d
$a\
set_max_transition 30 -clock_path [all_clocks]
