# Floorplan check case: the write issuer's spare modules moved to the southwest corner
/^ *- spare_issuer_m[0-9]*_/ s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 2160 2160 )/
