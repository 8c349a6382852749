# The ECO's routed DEF read by the run with another hash
s/\(metal_[a-z0-9_]*\/6_final\.def": *"\)[0-9a-f]*/\10000000000000000000000000000000000000000000000000000000000000000/
