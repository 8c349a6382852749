# A TopMetal2 wire of the net phy_rd_data[100] run 120 um east over the keep-out, where only the
# supply straps may cross
/^    - phy_rd_data\[100\] ( PIN/,/;$/ s/^      + ROUTED Metal3 ( 480 1157100 ) ( \* 1157520 )$/&\n      NEW TopMetal2 ( 2000 1000000 ) ( 122000 * )/
