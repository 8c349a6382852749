# Bit 0's read gate left on its tie: the metal ECO's move onto the twin not made.
/( u_registers\.u_revision_twin_0 L_HI )/s/ ( u_registers\.u_revision_read_0 A1 )//
/( u_registers\.u_revision_tie_0 L_LO )/s//& ( u_registers.u_revision_read_0 A1 )/
