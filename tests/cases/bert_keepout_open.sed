# The placed layout without its obstructions on TopMetal1 and TopMetal2 over the keep-out, which
# leaves the square open to signals on the top metals
/^    - LAYER TopMetal[12] RECT /d
