# The forwarded control clock is left out, so the control port's delays name a clock that is not there.
# expect: there is no clock 'ctrl_clk'
/^create_generated_clock -name ctrl_clk/ {
    :continued
    /\\$/ {
        N
        b continued
    }
    d
}
