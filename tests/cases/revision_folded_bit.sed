# Bit 3 of the metal revision folded into the read logic: its tie is gone and its read gate's A1
# is a constant.
/\\u_registers\.u_revision_tie_3 /{
:tie
/);/!{
N
b tie
}
d
}
/\\u_registers\.u_revision_read_3 /{
:gate
/);/!{
N
b gate
}
s/\.A1([^)]*)/.A1(1'b0)/
}
