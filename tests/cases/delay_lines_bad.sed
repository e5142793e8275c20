# ==============================================================================
# delay_lines_bad.sed : one delay stage resized, moved and rewired
# ==============================================================================

# The first buffer of a delay segment becomes a larger one, far from the rest
0,/^( *- \S*u_\w*delay\w*\.\S* )sg13g2_buf_1 \+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/s//\1sg13g2_buf_2 + PLACED ( 1000000 700000 )/

# The first segment cell input named in the nets moves to another pin
0,/(\( \S*u_\w*delay\w*\.\S* )A \)/s//\1B )/
