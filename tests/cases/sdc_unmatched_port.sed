# A misspelt port pattern matches nothing, which leaves the PHY inputs without delays.
# expect: port 'phy_rdata*' not found
s/phy_rd_data\*/phy_rdata*/g
