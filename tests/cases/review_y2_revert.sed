# review_y2_revert.sed : hclk takes every acknowledge as a carried-out access
s/^\( *\.ack_taken       \)(ack_taken),$/\1(1'b1),/
