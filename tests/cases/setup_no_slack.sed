# Path report case: a setup report that has lost its slack lines
/slack (\(MET\|VIOLATED\))/d
