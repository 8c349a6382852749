# The twin of bit 0 placed 10 um east of its place in release 1.4's base.
/^ *- u_registers\.u_revision_twin_0 /s/( 1420320 2899260 )/( 1430320 2899260 )/
