# The output of spare_c20_xnor2, a free spare of the top, put on the net of revision bit 1's tie.
/^ *- [^ ]* ( u_registers\.u_revision_tie_1 L_LO )/s/( u_registers\.u_revision_tie_1 L_LO )/& ( spare_c20_xnor2 Y )/
