# Final report setup

# Give M8 and M9 the resistance of the extraction rules, which the platform
# leaves out, so that the drop analysis can run on the supply straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Give the cuts the resistance that sign-off's extraction gives them
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
