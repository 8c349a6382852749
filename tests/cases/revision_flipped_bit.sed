# Bit 5 of the metal revision flipped: its tie gives 1.
/\\u_registers\.u_revision_tie_5 /{
:tie
/);/!{
N
b tie
}
s/sg13g2_tielo/sg13g2_tiehi/
s/\.L_LO(/.L_HI(/
}
