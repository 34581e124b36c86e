# Swap the hold enable and the hold term at the data mux of rsp_second[21],
# so that the register loads new data while the enable is low
s/( u_config\._6027_ A1 )/( u_config._6027_ B )/
t
s/( u_config\._6027_ B )/( u_config._6027_ A1 )/
