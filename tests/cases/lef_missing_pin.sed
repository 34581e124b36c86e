# Drop the receive stream valid pin
/^  PIN rx_tvalid$/,/^  END rx_tvalid$/d
