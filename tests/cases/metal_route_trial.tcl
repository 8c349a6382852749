metal_connect {u_map.even_addr\[23\]$_DFFE_PP0P_} D inst {u_map.even_addr\[15\]$_DFFE_PP0P__878} L_LO
