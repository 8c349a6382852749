# Bit 13 of the identification, the speed grade's code 2, held at 0.
/\\u_registers\.reg_rdata\[13\]\$_DFF/{
:flop
/);/!{
N
b flop
}
s/\.D([^)]*)/.D(1'b0)/
}
