# The net phy_rd_data[100] run over the keep-out on the top metals, where only the supply straps may
# cross: north on TopMetal1 at x = 91 um between two of lane 1's straps, through a TopVia2 at
# y = 1,055 um between two TopMetal2 straps and east on TopMetal2 out of the square
/^    - phy_rd_data\[100\] ( PIN/,/;$/ s/^      + ROUTED .*$/&\n      NEW TopMetal1 ( 91000 880000 ) ( * 1144000 )\n      NEW TopMetal1 ( 91000 1055000 ) TopVia2EWNS\n      NEW TopMetal2 ( 91000 1055000 ) ( 300000 * )/
