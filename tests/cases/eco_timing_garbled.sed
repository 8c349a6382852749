# The fast corner hold slack written with a colon after its key
s/^hold_wns /hold_wns: /
