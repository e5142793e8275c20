# review_y1_revert.sed : operation FIFO write side reset by rst_core_n, never cleared
s/^\( *\.opf_wr_rst_n     \)(opf_wr_rst_n),$/\1(xing_rst_n),/
s/^\( *\.opf_wr_clear     \)(opf_clear),$/\1(1'b0),/
