# ============================================================================
# reset_x_noise.sed -- ctl_noise_on register without its reset
# ============================================================================

# The reset simulation must fail on ctl_noise_on and on no other output:
# the register holds its value while the sequencer is stopped, so without
# the reset it stays unknown
/\\u_sequencer\.ctl_noise_on\$_DFF/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
