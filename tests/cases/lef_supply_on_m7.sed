# Move the supply pin VDD from M9 onto M7, under the obstructions
/^  PIN VDD$/,/^  END VDD$/ s/LAYER M9 ;/LAYER M7 ;/
