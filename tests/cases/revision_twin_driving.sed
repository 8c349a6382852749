# The twin of bit 6 on its tie's net.
/^ *- u_registers\.revision_6 /s/( u_registers\.u_revision_read_6 A1 )/& ( u_registers.u_revision_twin_6 L_HI )/
