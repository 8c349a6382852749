# Lane 1's PHY pin phy_rd_data[100] one Metal3 track north of where the 32-bit block has it
/^    - phy_rd_data\[100\] + NET/,/FIXED/ s/+ FIXED ( 400 1157100 ) N ;/+ FIXED ( 400 1157520 ) N ;/
