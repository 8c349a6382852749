# The scan-out gate of lane chain 0 replaced by a buffer, so the chain reaches scan_out[0] ungated
/^ sg13g2_and2_1 scan_out_gate_0 /{
s/sg13g2_and2_1/sg13g2_buf_1/
n
d
}
