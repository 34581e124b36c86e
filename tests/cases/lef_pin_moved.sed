# Move the receive stream valid pin 0.084 um east, off the west edge
/^  PIN rx_tvalid$/,/^  END rx_tvalid$/ s/RECT  0 \([0-9.]*\) 0\.084 /RECT  0.084 \1 0.168 /
