# Swap the hold enable and the hold term at the data mux of rsp_second[20],
# so that the register loads new data while the enable is low
s/( u_config\._6026_ A1 )/( u_config._6026_ B )/
t
s/( u_config\._6026_ B )/( u_config._6026_ A1 )/
