# SCLK is low for only 8 ns before each rising edge, so a frame's first edge comes 8 ns after
# CS_N falls.
/^      mosi = value\[k\];$/{n;s/^      #(HALF_NS);$/      #(HALF_NS - 12.0);/}
