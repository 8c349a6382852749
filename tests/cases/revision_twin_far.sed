# The twin of bit 3 placed 7 um from its tie.
/^ *- u_registers\.u_revision_twin_3 /s/( 162400 200340 )/( 167480 200340 )/
