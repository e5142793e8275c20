# ==============================================================================
# lp_spare_cluster_short.sed : one spare cluster without its multiplexer
# ==============================================================================

# The first south cluster's MUX2 leaves the components and its tie nets
/^ *- spare_south_01_mux20 /d
s/ \( spare_south_01_mux20 [A-Z0-9]+ \)//g
