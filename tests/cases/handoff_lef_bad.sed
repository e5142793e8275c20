# ==============================================================================
# handoff_lef_bad.sed : abstract with a moved pin and wrong obstructions
# ==============================================================================

# axi_awvalid moves from the north edge to the west edge, on Metal3
/^  PIN axi_awvalid$/,/^  END axi_awvalid$/ {
  s/^      LAYER Metal2 ;$/      LAYER Metal3 ;/
  s/^        RECT .*/        RECT  0.000 700.000 0.720 700.200 ;/
}

# Metal3 is blocked over the notch as well
/^    LAYER Metal3 ;$/,/^    LAYER Via3 ;$/ s/^     RECT  0\.000 0\.000 1341\.120 551\.880 ;$/     RECT  0.000 0.000 2063.520 551.880 ;/

# TopMetal2 is blocked whole, over the supply straps
s/^    LAYER OVERLAP ;$/    LAYER TopMetal2 ;\n     RECT  0.000 0.000 2063.520 1375.920 ;\n&/
