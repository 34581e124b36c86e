# Give the clock-path transition limit twice
/^set_max_transition .*-clock_path/d
$a\
set_max_transition 60 -clock_path [all_clocks]\
set_max_transition 60 -clock_path [all_clocks]
