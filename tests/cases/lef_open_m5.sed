# Drop the obstruction on M5
/^  OBS$/,/^  END$/ { /LAYER M5 ;/,+1d }
